# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's figure, which is about 2.7 times the resistance
set_wire_rc -clock -layer M5
