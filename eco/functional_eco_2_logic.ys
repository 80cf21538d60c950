# Maps the netlist patch of functional ECO 2 to LVT cells at the slow corner
read_verilog -sv eco/functional_eco_2_logic.sv
hierarchy -check -top iqme_functional_eco_2_logic
synth -top iqme_functional_eco_2_logic -run begin:fine
opt -full
techmap
opt -fast

abc -D 100 -liberty build/fix2/SIMPLE.lib -liberty build/fix2/AO.lib -liberty build/fix2/OA.lib -liberty build/fix2/INVBUF.lib -dont_use *xp* -dont_use *x1p* -dont_use ICG* -dont_use TIE*
opt_clean
flatten -noscopeinfo
opt_clean
stat
write_verilog -noattr build/fix2/functional_eco_2_logic.v
write_json build/fix2/functional_eco_2_logic.json
