yosys -import

# The changed logic comes as a module of kit cells, whose functions are read
# from the Liberty, and is mapped again onto the kinds that the free spares
# offer. Every other kind is kept from ABC.
set liberty $::env(METAL_LIBERTY)
set dont_use [concat {*}[lmap cell $::env(METAL_DONT_USE) { list -dont_use $cell }]]
set script [expr {[info exists ::env(METAL_ABC_SCRIPT)] ? [list -script $::env(METAL_ABC_SCRIPT)] : {}}]

read_liberty -ignore_miss_func $liberty
read_verilog $::env(METAL_LOGIC)
hierarchy -check -top metal_logic
flatten
yosys proc
opt -full
techmap
opt -fast

abc -liberty $liberty {*}$dont_use {*}$script
opt_clean -purge
stat
write_json $::env(METAL_MAPPED)
