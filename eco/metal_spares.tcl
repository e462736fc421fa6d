set start $::env(METAL_START)
set listing $::env(METAL_SPARES)
set pattern spare_*

read_db $start
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LISTING
# Each spare gives its cell, its centre and the net on every signal pin, and
# every other placed cell its centre, in um and under the database's names.
set file [open $listing.new w]
puts $file "start $start"

set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![string match $pattern [$inst getName]]} {
    puts $file "place [$inst getName] $x $y"
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  puts $file "spare [$inst getName] [$master getName] $x $y [join $pins]"
  incr spares
}
close $file

if {!$spares} { error "$start holds no instance named $pattern" }
file rename -force $listing.new $listing
puts "spare cells listed: $spares"
