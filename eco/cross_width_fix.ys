# Maps the netlist patch of functional ECO 1 to LVT cells at the slow corner
read_verilog -sv eco/cross_width_fix.sv
hierarchy -check -top iqme_cross_width_patch
synth -top iqme_cross_width_patch -run begin:fine
opt -full
techmap
opt -fast

# Each submodule is mapped on its own, so that the late sums pass through the final adders only
abc -D 100 -liberty build/fix/SIMPLE.lib -liberty build/fix/AO.lib -liberty build/fix/OA.lib -liberty build/fix/INVBUF.lib -dont_use *xp* -dont_use *x1p* -dont_use ICG* -dont_use TIE*
opt_clean
flatten -noscopeinfo
opt_clean
stat
write_verilog -noattr build/fix/cross_width_fix.v
write_json build/fix/cross_width_fix.json
