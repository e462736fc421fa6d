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

copy metal_logic metal_logic_gold
abc -liberty $liberty {*}$dont_use {*}$script metal_logic
opt_clean -purge
stat metal_logic
write_json $::env(METAL_MAPPED)

# CHECK OF THE MAPPING
# ABC maps without an error onto kinds that include no inverter, and then
# leaves the inversions out. Every mapping is therefore proved equal to the
# changed logic before it is used. The cells' own modules went with the
# flattening, so the Liberty is read again.
read_liberty -ignore_miss_func -overwrite $liberty
miter -equiv -flatten -make_assert metal_logic_gold metal_logic metal_logic_miter
sat -verify -prove-asserts metal_logic_miter
