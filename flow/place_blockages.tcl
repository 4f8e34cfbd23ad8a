# Soft blockage over the demand macro channel

# Left to itself the placer fills the channel between the two demand
# columns with logic, and global routing then overflows where the first
# column's pins leave it. A soft blockage keeps the placer out of the
# channel and its mouths, while repair buffers may still go there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth [expr {round(4.0 * $dbu)}]

set demand {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend demand [$inst getBBox]
  }
}
if {[llength $demand] != 4} {
  error "place_blockages: found [llength $demand] demand macros, not 4"
}

# From the east side of the western column to the west side of the eastern one
set edges [lsort -integer -unique [lmap box $demand {$box xMin}]]
if {[llength $edges] != 2} {
  error "place_blockages: the demand macros do not stand in two columns"
}
set channel_x1 [tcl::mathfunc::max {*}[lmap box $demand {expr {[$box xMin] == [lindex $edges 0] ? [$box xMax] : 0}}]]
set channel_x2 [lindex $edges 1]
set channel_y1 [expr {[tcl::mathfunc::min {*}[lmap box $demand {$box yMin}]] - $mouth}]
set channel_y2 [expr {[tcl::mathfunc::max {*}[lmap box $demand {$box yMax}]] + $mouth}]

set blockage [odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2]
$blockage setSoft
puts [format "place_blockages: soft blockage %.2f %.2f %.2f %.2f" \
  [expr {$channel_x1 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] \
  [expr {$channel_x2 / double($dbu)}] [expr {$channel_y2 / double($dbu)}]]
