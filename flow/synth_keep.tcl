# Each 40-bit sums adder is mapped by ABC on its own. Flattened, ABC sees the
# read, add and write-back as a short path (it does not know the SRAM's clock
# to output) and trades the carry tree for area.
setattr -mod -set keep_hierarchy 1 iqme_prefix_adder*
