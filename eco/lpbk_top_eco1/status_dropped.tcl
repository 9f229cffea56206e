# ECO 1: STATUS bit 6, dropped, on the spare cells of release 1.2
#
# dropped    <= ~core_rst & ((dropped & ~run_start) | drop event)
# drop event  = any bit of u_merge.quad_drop_step or u_merge.top_drop_step, or u_log.refused
# STATUS[6]   = dropped, read through u_regs.dec_read_value[6] like the other bits
#
# Every register gives its complement on QN, so the cone takes the complements as they are. The new
# flop holds ~dropped_next on Q and so gives dropped on QN.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_report {}

# registers by the names that synthesis keeps, unescaped and without the suffix of the mapped cell
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] -> register] && [$inst findITerm QN] ne "NULL"} {
    if {[dict exists $registers $register]} {
      error "register $register is mapped twice"
    }
    dict set registers $register $inst
  }
}

proc register_inst {register} {
  if {![dict exists $::registers $register]} {
    error "no register $register"
  }
  return [dict get $::registers $register]
}

proc register_output {register} {
  set net [[[register_inst $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $register drives nothing"
  }
  lappend ::eco_report "tap $register QN: [$net getName]"
  return $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest unused spare of a kind to a point in database units
set taken {}
proc spare_take {kind point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match eco_spare_c*_${kind}_* $name] || $name in $::taken} {
      continue
    }
    lassign [inst_point $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $kind left"
  }
  lappend ::taken [$best getName]
  $best setDoNotTouch 0
  return $best
}

# a pin of a taken spare, off its tie net and onto a net
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match eco_spare_c*_low_* [$old getName]]} {
      error "[$inst getName]/$pin is on [$old getName], not on a tie net"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::eco_report "release [$inst getName]/$pin from [$old getName]"
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# one gate of the cone: a spare of the kind nearest the point, its inputs and a new output net
proc spare_gate {kind point output inputs} {
  set inst [spare_take $kind $point]
  foreach {pin net} $inputs {
    spare_connect $inst $pin $net
  }
  set net [new_net $output]
  [$inst findITerm Y] connect $net
  lappend ::eco_report "take [$inst getName] -> $output"
  return $inst
}

# tapped registers
set refused_n [register_output u_log.refused]
set run_start_n [register_output u_regs.run_start]
set core_rst_n [register_output core_rst]
set in_decode_n [register_output u_regs.in_decode]
set read_status_n [register_output u_regs.read_status]
set status_register [register_inst "u_regs.dec_read_value\[6\]"]
set status_d [[$status_register findITerm D] getNet]
lappend eco_report "tap u_regs.dec_read_value\[6\] D: [$status_d getName]"

# The counters' own clock: the leaf that clocks the drop counters' step registers is the ungated core
# clock, which runs in every cycle in which a record can be counted.
set step_register [register_inst "u_merge.quad_drop_step\[0\]"]
set counter_clock [[$step_register findITerm CLK] getNet]
lappend eco_report "clock [$counter_clock getName] from [$step_register getName]"

# the point between the step registers and the register block
set points {}
foreach register {u_merge.quad_drop_step[0] u_merge.top_drop_step[1] u_log.refused u_regs.read_status u_regs.dec_read_value[6]} {
  lappend points [inst_point [register_inst $register]]
}
set centre [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 5.0)}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 5.0)}]]
proc near {register} {
  return [inst_point [register_inst $register]]
}

# any drop in a pair of step bits, each gate nearest its pair
set steps {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend steps "u_merge.quad_drop_step\[$bit\]"
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend steps "u_merge.top_drop_step\[$bit\]"
}
set any {}
foreach {first second} $steps index {0 1 2 3 4} {
  lassign [near $first] first_x first_y
  lassign [near $second] second_x second_y
  set point [list [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]]
  set gate [spare_gate nand2x1 $point eco1_drop_pair_$index \
    [list A [register_output $first] B [register_output $second]]]
  lappend any [[$gate findITerm Y] getNet]
}

# no drop in the first eight bits
set none_low [[[spare_gate nor2x1 $centre eco1_drop_none_0 [list A [lindex $any 0] B [lindex $any 1]]] findITerm Y] getNet]
set none_high [[[spare_gate nor2x1 $centre eco1_drop_none_1 [list A [lindex $any 2] B [lindex $any 3]]] findITerm Y] getNet]
set drop_low [[[spare_gate nand2x1 $centre eco1_drop_low [list A $none_low B $none_high]] findITerm Y] getNet]

# the flop, off the chains: SE and SI stay tied low
set flop [spare_take sdfhx1 $centre]
set dropped [new_net eco1_dropped]
[$flop findITerm QN] connect $dropped
spare_connect $flop CLK $counter_clock
lappend eco_report "take [$flop getName] -> eco1_dropped, clock [$counter_clock getName]"

# neither held nor a drop in the last two bits, then nor a refusal
set quiet [[[spare_gate aoi21x1 $centre eco1_drop_quiet [list A1 $dropped A2 $run_start_n B [lindex $any 4]]] findITerm Y] getNet]
set drop_high [[[spare_gate nand2x1 $centre eco1_drop_high [list A $quiet B $refused_n]] findITerm Y] getNet]

# next state, cleared by the core reset
set next [[[spare_gate oai21x1 $centre eco1_dropped_next_n [list A1 $drop_low A2 $drop_high B $core_rst_n]] findITerm Y] getNet]
spare_connect $flop D $next

# STATUS read: the decode cycle of a STATUS read adds the flag to bit 6
set status_read [[[spare_gate nor2x1 [near u_regs.dec_read_value\[6\]] eco1_status_read \
  [list A $in_decode_n B $read_status_n]] findITerm Y] getNet]
set status_n [[[spare_gate aoi21x1 [near u_regs.dec_read_value\[6\]] eco1_status_bit_n \
  [list A1 $status_read A2 $dropped B $status_d]] findITerm Y] getNet]
set status_bit [[[spare_gate invx2 [near u_regs.dec_read_value\[6\]] eco1_status_bit [list A $status_n]] findITerm Y] getNet]
[$status_register findITerm D] disconnect
[$status_register findITerm D] connect $status_bit

foreach name $taken {
  [$block findInst $name] setDoNotTouch 1
}
lappend eco_report "spares taken: [llength $taken]"
set channel [open $results_dir/eco1.taken.rpt w]
puts $channel [join $eco_report \n]
close $channel
puts [join $eco_report \n]
