# DESIGN
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# REGISTERS BY NAME
# Synthesis appends the register's kind to its name, and the layout escapes
# the brackets, so registers are looked up by the name that the RTL gives.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> base]} {
    dict set registers $base $inst
  }
}

proc register { name } {
  if {![dict exists $::registers $name]} {
    error "ECO: register $name is not in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc q_net { name } {
  return [pin_net [register $name] Q]
}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc is_inverter { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc location { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre { objects } {
  set sum_x 0.0
  set sum_y 0.0
  foreach object $objects {
    lassign [location $object] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $objects]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# TREES
# A new register takes its clock, reset and scan enable from the tree that
# serves its counterpart. The tree's root is found by walking back from the
# counterpart's pin through buffers and inverters, and its leaves are the nets
# of that root's polarity that drive pins of the same kind.
proc tree_root { net } {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [list $net $inverted]
    }
    set inst [$driver getInst]
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [pin_net $inst [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }] 0]]
  }
}

proc tree_leaves { net pins } {
  lassign [tree_root $net] root root_inverted
  set leaves {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in $pins} {
        incr sinks
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
          }
        }
      }
    }
    if {$sinks > 0 && $inverted == $root_inverted && [driver_of $net] ne ""} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "ECO: no leaf of [$root getName] drives $pins"
  }
  return $leaves
}

proc nearest_leaf { leaves point } {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [location [[driver_of $net] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# NEW CELLS
# A new cell records the objects that it serves, and is placed later at the
# free sites nearest to their centre.
set new_cells {}
set new_nets {}
set near_of [dict create]
set new_cell_ids [dict create]
set touched_nets [dict create]

proc add_cell { master name near } {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no master $master"
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: cell $name would share its name with a net"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name exists already"
  }
  lappend ::new_cells $inst
  dict set ::new_cell_ids [$inst getId] 1
  dict set ::near_of $inst $near
  return $inst
}

# Cell and net names stay apart, since a netlist reader takes a cell and a
# wire of one name for a clash.
proc add_net { name } {
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: net $name would share its name with a cell"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

proc attach { inst pin net } {
  set driver [driver_of $net]
  if {$driver ne "" && ![dict exists $::new_cell_ids [[$driver getInst] getId]] && [$net getSigType] ne "CLOCK"} {
    remember_slew [$driver getInst]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getId] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getId] $net
}

# A gate with its inputs in pin order and a new output net.
proc gate { master name near inputs } {
  set inst [add_cell $master $name $near]
  set output [add_net ${name}_net]
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getName] : [continue]}
  }]
  set input_pins {}
  set output_pin ""
  foreach pin $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set output_pin $pin
    } else {
      lappend input_pins $pin
    }
  }
  if {[llength $input_pins] != [llength $inputs]} {
    error "ECO: $master takes [llength $input_pins] inputs, $name was given [llength $inputs]"
  }
  foreach pin $input_pins net $inputs {
    attach $inst $pin $net
  }
  attach $inst $output_pin $output
  return $output
}

proc mux { name near select when_low when_high } {
  set inst [add_cell sky130_fd_sc_hd__mux2_1 $name $near]
  set output [add_net ${name}_net]
  attach $inst A0 $when_low
  attach $inst A1 $when_high
  attach $inst S $select
  attach $inst X $output
  return $output
}

# A scan register whose clock, reset and scan enable come from the trees of
# its counterpart once it is placed.
set tree_pins [dict create]
proc scan_register { name kind master near counterpart data } {
  set inst [add_cell $master "[escaped $name]\$_${kind}_" $near]
  set output [add_net [escaped $name]]
  attach $inst D $data
  attach $inst Q $output
  dict set ::tree_pins $inst $counterpart
  return $inst
}

# Reset and scan enable reach a group of twelve through a buffer of the
# group's own beside the nearest leaf driver of their tree, so that release
# 1.1's leaves keep short wires; the repair then buffers the new net.
#
# Clocks come from the clock net of the counterpart. The decoder copy's
# registers sit within 200 um of free dec_clk leaves and take the nearest
# leaf that has fewer than four new sinks, so that no leaf's slew grows much.
# The bus registers, which free sites put up to a few hundred microns from
# their leaves, get a branch of their own. A trunk cell beside the nearest
# leaf, of the cell that drives that leaf and fed from that driver's input,
# drives a cell of the leaf's kind at the centre of each cluster of up to two
# registers within 120 um of each other, so that the branch has the leaf's
# depth and polarity. (A branch fed from the leaf's own input, as first
# written, added a stage: the bus registers' clock came 0.5 ns after the
# other port registers of hclk, runs/12.)
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "ECO: [$inst getName] has no output"
}

set cluster_reach [expr {120 * $microns}]
proc clusters { group size } {
  set left $group
  set result {}
  while {[llength $left] > 0} {
    lassign [centre $left] centre_x centre_y
    set seed [lindex [lsort -integer -decreasing -index 1 [lmap inst $left {
      lassign [location $inst] x y
      list $inst [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }]] 0 0]
    lassign [location $seed] seed_x seed_y
    set cluster {}
    set rest {}
    foreach entry [lsort -integer -index 1 [lmap inst $left {
      lassign [location $inst] x y
      list $inst [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    }]] {
      lassign $entry inst distance
      if {[llength $cluster] < $size && $distance <= $::cluster_reach} {
        lappend cluster $inst
      } else {
        lappend rest $inst
      }
    }
    lappend result $cluster
    set left $rest
  }
  return $result
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] has no input net"
}

proc attach_trees { group name clock_branch } {
  set counterpart [dict get $::tree_pins [lindex $group 0]]
  set point [centre $group]
  set leaves [tree_leaves [pin_net $counterpart CLK] {CLK}]
  if {$clock_branch} {
    set leaf_driver [[driver_of [nearest_leaf $leaves $point]] getInst]
    set feed [input_net $leaf_driver]
    set upper [driver_of $feed]
    set upper_feed ""
    if {$upper ne "" && [is_buffer [$upper getInst]]} {
      set upper [$upper getInst]
      set upper_feed [input_net $upper]
      set upper_source [driver_of $upper_feed]
    }
    if {$upper_feed ne "" && $upper_source ne "" && [is_buffer [$upper_source getInst]]} {
      # The branch starts one level above the leaf, at the input of the
      # leaf's own driver, with a trunk of that driver's cell beside it and
      # a cell of the leaf's kind for each cluster: the same depth and
      # polarity as the leaf.
      set feed $upper_feed
      set trunk_master [[$upper getMaster] getName]
      set trunk_place $upper
      set cluster_master [expr {[is_inverter $leaf_driver] ? "sky130_fd_sc_hd__clkinv_4" : "sky130_fd_sc_hd__clkbuf_4"}]
    } else {
      # The level above is fed by a clock gate or a port, whose net would
      # take a long wire and a large load: the trunk takes the leaf's input
      # and drives the registers itself, at the leaf's depth.
      set trunk_master [expr {[is_inverter $leaf_driver] ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
      set trunk_place $leaf_driver
      set cluster_master ""
    }
    puts "ECO: the $name registers' clock branch starts at [$feed getName] with $trunk_master[expr {$cluster_master eq "" ? " driving them directly" : " and $cluster_master"}]"
    set trunk [add_cell $trunk_master eco_threshold_${name}_clock_trunk [expr {$cluster_master eq "" ? $group : [list $trunk_place]}]]
    place_near $trunk
    attach $trunk A $feed
    set trunk_net [add_net eco_threshold_${name}_clock_trunk_net]
    $trunk_net setSigType CLOCK
    attach $trunk [output_pin $trunk] $trunk_net
    if {$cluster_master eq ""} {
      foreach inst $group {
        attach $inst CLK $trunk_net
      }
    } else {
      set index 0
      foreach cluster [clusters $group 2] {
        set buffer [add_cell $cluster_master eco_threshold_${name}_clock_$index $cluster]
        place_near $buffer
        attach $buffer A $trunk_net
        set net [add_net eco_threshold_${name}_clock_${index}_net]
        $net setSigType CLOCK
        attach $buffer [output_pin $buffer] $net
        foreach inst $cluster {
          attach $inst CLK $net
        }
        incr index
      }
    }
  } else {
    set taken [dict create]
    foreach inst $group {
      lassign [location $inst] x y
      set ordered [lsort -integer -index 1 [lmap net $leaves {
        lassign [location [[driver_of $net] getInst]] leaf_x leaf_y
        list $net [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }]]
      foreach entry $ordered {
        set net [lindex $entry 0]
        if {![dict exists $taken [$net getId]] || [dict get $taken [$net getId]] < 4} {
          dict incr taken [$net getId]
          attach $inst CLK $net
          break
        }
      }
    }
  }
  set scan_leaf [nearest_leaf $::scan_enable_leaves $point]
  set scan_buffer [add_cell sky130_fd_sc_hd__buf_4 eco_threshold_${name}_scan_enable [list [[driver_of $scan_leaf] getInst]]]
  place_near $scan_buffer
  attach $scan_buffer A $scan_leaf
  set scan_net [add_net eco_threshold_${name}_scan_enable_net]
  attach $scan_buffer X $scan_net
  foreach inst $group {
    attach $inst SCE $scan_net
  }
  set reset_pin [expr {[$counterpart findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
  if {[$counterpart findITerm $reset_pin] eq "NULL"} {
    return
  }
  set reset_leaf [nearest_leaf [tree_leaves [pin_net $counterpart $reset_pin] {RESET_B SET_B}] $point]
  set reset_buffer [add_cell sky130_fd_sc_hd__buf_4 eco_threshold_${name}_reset [list [[driver_of $reset_leaf] getInst]]]
  place_near $reset_buffer
  attach $reset_buffer A $reset_leaf
  set reset_net [add_net eco_threshold_${name}_reset_net]
  attach $reset_buffer X $reset_net
  foreach inst $group {
    foreach pin {RESET_B SET_B} {
      if {[$inst findITerm $pin] ne "NULL"} {
        attach $inst $pin $reset_net
      }
    }
  }
}

set scan_enable_leaves [tree_leaves [[$block findBTerm scan_en] getNet] {SCE}]

# Port nets, after the input buffer that the flow put on a read port, or a
# new one beside a port that release 1.1 left unread, since sign-off wants a
# buffer between every port and its logic.
proc port_net { name } {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] && ![is_inverter [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] X]
  }
  if {[llength $loads] > 0} {
    error "ECO: port $name has loads other than one input buffer"
  }
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set buffer [add_cell sky130_fd_sc_hd__buf_2 eco_threshold_input_[string trim $stem _] [list $port]]
  attach $buffer A $net
  set output [add_net eco_threshold_input_[string trim $stem _]_net]
  attach $buffer X $output
  return $output
}

proc output_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The flow's estimate of every start driver's slew before the edits, for the
# report of the drivers whose nets the ECO changes.
estimate_parasitics -placement
set start_slew [dict create]
proc remember_slew { inst } {
  if {![dict exists $::start_slew [$inst getId]]} {
    dict set ::start_slew [$inst getId] [output_slew $inst]
  }
}

remove_fillers
global_route -start_incremental

# BUS SIDE: ADDRESS 0x028
set address_registers [lmap bit {0 1 2 3 4 5 6 7 8 9} {register "u_regs.address\[$bit\]"}]
set address [lmap inst $address_registers {pin_net $inst Q}]
set upper_set [gate sky130_fd_sc_hd__or4_1 eco_threshold_upper_set $address_registers [lrange $address 6 9]]
set lower_set [gate sky130_fd_sc_hd__or4_1 eco_threshold_lower_set $address_registers \
  [list [lindex $address 0] [lindex $address 2] [lindex $address 4] [lindex $address 5]]]
set selected [gate sky130_fd_sc_hd__and4bb_1 eco_threshold_selected $address_registers \
  [list $upper_set $lower_set [lindex $address 1] [lindex $address 3]]]
set write_enable [gate sky130_fd_sc_hd__and2_2 eco_threshold_write_enable $address_registers \
  [list $selected [q_net u_regs.write_phase]]]
set read_enable [gate sky130_fd_sc_hd__and2_2 eco_threshold_read_enable $address_registers \
  [list $selected [q_net u_regs.read_phase]]]

# BUS SIDE: SATURATION
# Any of write data bits 31:12 stores 4095.
set upper_groups {}
for {set group 0} {$group < 5} {incr group} {
  set ports [lmap bit [list 0 1 2 3] {$block findBTerm "hwdata\[[expr {12 + 4 * $group + $bit}]\]"}]
  set nets [lmap port $ports {port_net [$port getName]}]
  lappend upper_groups [gate sky130_fd_sc_hd__or4_1 eco_threshold_upper_$group $ports $nets]
}
set upper_cells [lrange $new_cells end-4 end]
set upper_low [gate sky130_fd_sc_hd__or4_1 eco_threshold_upper_low $upper_cells [lrange $upper_groups 0 3]]
set saturate [gate sky130_fd_sc_hd__or2_2 eco_threshold_saturate $upper_cells [list $upper_low [lindex $upper_groups 4]]]

# BUS SIDE: REGISTER
# Reset value 384 sets bits 7 and 8.
# The registers sit as near to their clock leaf as free sites allow, and
# their own logic beside them.
proc clock_driver { inst } {
  return [[driver_of [pin_net $inst CLK]] getInst]
}

set settings_leaf [list [clock_driver [register "u_regs.ctrl_iter_limit\[0\]"]]]
set threshold {}
for {set bit 0} {$bit < 12} {incr bit} {
  set port [$block findBTerm "hwdata\[$bit\]"]
  set data [gate sky130_fd_sc_hd__or2_1 eco_threshold_data_$bit {} [list [port_net "hwdata\[$bit\]"] $saturate]]
  set next [add_net eco_threshold_next_$bit]
  if {$bit in {7 8}} {
    set inst [scan_register "u_regs.ctrl_desc_threshold\[$bit\]" DFFE_PN1P sky130_fd_sc_hd__sdfstp_1 \
      $settings_leaf [register "u_regs.ctrl_iter_limit\[3\]"] $next]
  } else {
    set inst [scan_register "u_regs.ctrl_desc_threshold\[$bit\]" DFFE_PN0P sky130_fd_sc_hd__sdfrtp_1 \
      $settings_leaf [register "u_regs.ctrl_iter_limit\[0\]"] $next]
  }
  dict set near_of [$block findInst eco_threshold_data_$bit] [list $port]
  set value [pin_net $inst Q]
  set hold_mux [add_cell sky130_fd_sc_hd__mux2_1 eco_threshold_hold_$bit [list $inst]]
  attach $hold_mux A0 $value
  attach $hold_mux A1 $data
  attach $hold_mux S $write_enable
  attach $hold_mux X $next
  lappend threshold $value
  lappend threshold_registers $inst
}

# BUS SIDE: READ DATA
# The register reads as 0 at every other address, so its bits are ORed in at
# the D pins of the hrdata registers.
for {set bit 0} {$bit < 12} {incr bit} {
  set hrdata [register "u_regs.hrdata\[$bit\]"]
  set term [gate sky130_fd_sc_hd__and2_1 eco_threshold_read_$bit [list [lindex $threshold_registers $bit]] \
    [list $read_enable [lindex $threshold $bit]]]
  set old_data [pin_net $hrdata D]
  set combined [gate sky130_fd_sc_hd__or2_1 eco_threshold_hrdata_$bit [list $hrdata] [list $old_data $term]]
  attach $hrdata D $combined
}

# CROSSING: HELD DATA
set held_counterpart [register "u_regs.u_cfg_cross.held\[0\]"]
set held_registers [lmap bit {0 1 2 3 4 5 6 7 8 9} {register "u_regs.u_cfg_cross.held\[$bit\]"}]
set held_enable [gate sky130_fd_sc_hd__buf_4 eco_threshold_held_enable {} [list [pin_net $held_counterpart DE]]]
set held {}
for {set bit 0} {$bit < 12} {incr bit} {
  set index [expr {10 + $bit}]
  set inst [scan_register "u_regs.u_cfg_cross.held\[$index\]" DFFE_PP sky130_fd_sc_hd__sedfxtp_1 \
    [list [clock_driver $held_counterpart]] $held_counterpart [lindex $threshold $bit]]
  attach $inst DE $held_enable
  lappend held [pin_net $inst Q]
  lappend new_held_registers $inst
}
dict set near_of [$block findInst eco_threshold_held_enable] [list [[driver_of [pin_net $held_counterpart DE]] getInst]]

# CROSSING: DECODER COPY
# The copy's new bits are placed at the descriptor, which is their only
# reader, so the long wires are the held data and the load enable, which
# have a whole decoder cycle or the crossing's bound.
set best_registers [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {register "u_descriptor.best_score\[$bit\]"}]
set copy_counterpart [register "u_regs.u_cfg_cross.dst_data\[0\]"]
set request_registers [list [register u_regs.u_cfg_cross.request] [register u_regs.u_cfg_cross.u_acknowledge_sync.stage2]]
set load [gate sky130_fd_sc_hd__and2_2 eco_threshold_load $request_registers \
  [lmap inst $request_registers {pin_net $inst Q}]]
set decoder_threshold {}
for {set bit 0} {$bit < 12} {incr bit} {
  set index [expr {10 + $bit}]
  set next [add_net eco_threshold_copy_next_$bit]
  if {$bit in {7 8}} {
    set inst [scan_register "u_regs.u_cfg_cross.dst_data\[$index\]" DFFE_PP1P sky130_fd_sc_hd__sdfstp_1 \
      {} [register "u_regs.u_cfg_cross.dst_data\[3\]"] $next]
  } else {
    set inst [scan_register "u_regs.u_cfg_cross.dst_data\[$index\]" DFFE_PP0P sky130_fd_sc_hd__sdfrtp_1 \
      {} $copy_counterpart $next]
  }
  set value [pin_net $inst Q]
  set copy_mux [add_cell sky130_fd_sc_hd__mux2_1 eco_threshold_copy_$bit [list $inst]]
  attach $copy_mux A0 $value
  attach $copy_mux A1 [lindex $held $bit]
  attach $copy_mux S $load
  attach $copy_mux X $next
  lappend decoder_threshold $value
  lappend copy_registers $inst
}

# DESCRIPTOR: OLD COMPARE
# The old compare is the one net in the cone of the corrupt register's D pin
# that is computed from best_score alone and read by other logic of that
# cone. Its loads move to the new compare, and the cells that then drive
# nothing are removed.
proc cone_nets { net } {
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getId]]} {
      continue
    }
    dict set nets [$net getId] $net
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $nets
}

set score_nets [dict create]
foreach inst $best_registers {
  dict set score_nets [[pin_net $inst Q] getId] 1
}
set score_only [dict create]
proc from_score_only { net } {
  if {[dict exists $::score_nets [$net getId]]} {
    return 1
  }
  if {[dict exists $::score_only [$net getId]]} {
    return [dict get $::score_only [$net getId]]
  }
  set driver [driver_of $net]
  set result 0
  if {$driver ne "" && [[$driver getInst] findITerm CLK] eq "NULL"} {
    set result 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![from_score_only [$iterm getNet]])} {
        set result 0
      }
    }
  }
  dict set ::score_only [$net getId] $result
  return $result
}

set corrupt [register u_descriptor.corrupt]
set corrupt_cone [cone_nets [pin_net $corrupt D]]
set old_compare {}
dict for {id net} $corrupt_cone {
  if {[dict exists $score_nets $id] || ![from_score_only $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set output [lindex [lmap output [[$iterm getInst] getITerms] {
        expr {[$output isOutputSignal] ? [$output getNet] : [continue]}
      }] 0]
      if {$output ne "" && $output ne "NULL" && [dict exists $corrupt_cone [$output getId]] && ![from_score_only $output]} {
        lappend old_compare $net
        break
      }
    }
  }
}
if {[llength $old_compare] != 1} {
  error "ECO: [llength $old_compare] nets end the old compare ([join [lmap net $old_compare {$net getName}] {, }]), one was expected"
}
set old_compare [lindex $old_compare 0]

# The flow's buffers between the compare and its loads stay, so the new
# compare takes the place of the last logic cell ahead of them.
while {[is_buffer [[driver_of $old_compare] getInst]]} {
  set buffer [[driver_of $old_compare] getInst]
  set old_compare [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
}
puts "ECO: the old compare ends on net [$old_compare getName], driven by [[[driver_of $old_compare] getInst] getName]"

# Its function is evaluated from the cells' Liberty functions at scores on
# both sides of 384, so that the new compare takes its polarity and nothing
# else takes its place.
proc net_value { net score } {
  set id [$net getId]
  if {[dict exists $::score_bit $id]} {
    return [expr {($score >> [dict get $::score_bit $id]) & 1}]
  }
  set inst [[driver_of $net] getInst]
  set output ""
  set values [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output $pin
    } elseif {[$iterm isInputSignal]} {
      dict set values $pin [net_value [$iterm getNet] $score]
    }
  }
  set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/$output] 0] function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]} expression
  return [expr [string map {* && + ||} [subst $expression]]]
}

set score_bit [dict create]
foreach inst $best_registers bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  dict set score_bit [[pin_net $inst Q] getId] $bit
}
set polarity {}
foreach score {0 383 384 4095 8191 4096} {
  set below [expr {($score >= 4096 ? $score - 8192 : $score) < 384}]
  lappend polarity [expr {[net_value $old_compare $score] == $below}]
}
if {$polarity eq {1 1 1 1 1 1}} {
  set compare_cell sky130_fd_sc_hd__a211o_2
} elseif {$polarity eq {0 0 0 0 0 0}} {
  set compare_cell sky130_fd_sc_hd__a211oi_2
} else {
  error "ECO: net [$old_compare getName] is not the compare of best_score with 384 ($polarity)"
}
puts "ECO: the old compare is [expr {$compare_cell eq "sky130_fd_sc_hd__a211o_2" ? "true" : "inverted"}] at its loads"

# DESCRIPTOR: NEW COMPARE
# best_score is signed and the threshold is not, so the score is below when
# it is negative or when its low 12 bits are below the threshold. In each
# nibble the threshold is greater at the highest bit where the two differ,
# found by three AND-OR cells from the nibble's lowest bit upwards. The
# nibbles are joined from the top, so the compare is six cells deep.
set score [lmap inst $best_registers {pin_net $inst Q}]
set greater {}
set equal {}
for {set bit 0} {$bit < 12} {incr bit} {
  set near [list [lindex $best_registers $bit]]
  lappend greater [gate sky130_fd_sc_hd__and2b_1 eco_threshold_greater_$bit $near \
    [list [lindex $score $bit] [lindex $decoder_threshold $bit]]]
  if {$bit == 0} {
    lappend equal ""
  } else {
    lappend equal [gate sky130_fd_sc_hd__xnor2_1 eco_threshold_equal_$bit $near \
      [list [lindex $score $bit] [lindex $decoder_threshold $bit]]]
  }
}
set nibble_below {}
set nibble_equal {}
for {set nibble 0} {$nibble < 3} {incr nibble} {
  set low [expr {4 * $nibble}]
  set below [lindex $greater $low]
  for {set bit [expr {$low + 1}]} {$bit < $low + 4} {incr bit} {
    set below [gate sky130_fd_sc_hd__a21o_1 eco_threshold_below_$bit [list [lindex $best_registers $bit]] \
      [list [lindex $equal $bit] $below [lindex $greater $bit]]]
  }
  lappend nibble_below $below
  if {$nibble > 0} {
    lappend nibble_equal [gate sky130_fd_sc_hd__and4_1 eco_threshold_equal_nibble_$nibble \
      [lrange $best_registers $low [expr {$low + 3}]] [lrange $equal $low [expr {$low + 3}]]]
  }
}
set compare_registers [lrange $best_registers 4 12]
set below_middle [gate sky130_fd_sc_hd__a21o_1 eco_threshold_below_middle $compare_registers \
  [list [lindex $nibble_equal 0] [lindex $nibble_below 0] [lindex $nibble_below 1]]]
set loads [lmap iterm [$old_compare getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set new_compare [gate $compare_cell eco_threshold_below [concat [lmap iterm $loads {$iterm getInst}] [lindex $best_registers 12]] \
  [list [lindex $nibble_equal 1] $below_middle [lindex $nibble_below 2] [lindex $score 12]]]
foreach iterm $loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $new_compare
}

# Each copy register sits beside the first compare cell that reads it.
for {set bit 0} {$bit < 12} {incr bit} {
  dict set near_of [lindex $copy_registers $bit] [list [$block findInst eco_threshold_greater_$bit]]
}

set removed {}
set dead [list $old_compare]
while {[llength $dead] > 0} {
  set dead [lassign $dead net]
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  foreach input $inputs {
    dict set touched_nets [$input getId] $input
  }
  dict unset touched_nets [$net getId]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend dead {*}$inputs
}
puts "ECO: [llength $removed] cells of the old compare removed: [join $removed {, }]"

# FREE SITES
# With the fillers out, every row holds its cells, taps, macros with their
# halos and the placement blockages as occupied site ranges. A new cell takes
# the free range nearest to its target, and no start cell moves.
set rows [$block getRows]
set first_row [lindex $rows 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set row_by_index [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict lappend row_by_index [expr {($y - $row_y0) / $row_height}] $row
}
set occupied [dict create]

proc occupy { x_min y_min x_max y_max } {
  set first [expr {($y_min - $::row_y0) / $::row_height}]
  set last [expr {($y_max - 1 - $::row_y0) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::occupied $index [list $x_min $x_max]
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $new_cell_ids [$inst getId]]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free ranges of one row, between its ends and its occupied ranges.
proc free_ranges { row index } {
  lassign [$row getOrigin] start y
  set end [expr {$start + [$row getSiteCount] * $::site_width}]
  set ranges {}
  set position $start
  set taken [expr {[dict exists $::occupied $index] ? [lsort -integer -index 0 [dict get $::occupied $index]] : {}}]
  foreach range $taken {
    lassign $range x_min x_max
    if {$x_min > $position} {
      lappend ranges [list $position [expr {min($x_min, $end)}]]
    }
    set position [expr {max($position, $x_max)}]
  }
  if {$position < $end} {
    lappend ranges [list $position $end]
  }
  return $ranges
}

proc place_at_target { inst target_x target_y } {
  set width [[$inst getMaster] getWidth]
  set centre_index [expr {int(($target_y - $::row_y0) / $::row_height)}]
  set best ""
  set best_cost 0
  for {set offset 0} {$offset < 400} {incr offset} {
    if {$best ne "" && $offset * $::row_height > $best_cost} {
      break
    }
    foreach index [lsort -unique [list [expr {$centre_index - $offset}] [expr {$centre_index + $offset}]]] {
      if {![dict exists $::row_by_index $index]} {
        continue
      }
      foreach row [dict get $::row_by_index $index] {
      set row_x [lindex [$row getOrigin] 0]
      set y [lindex [$row getOrigin] 1]
      foreach range [free_ranges $row $index] {
        lassign $range x_min x_max
        if {$x_max - $x_min < $width} {
          continue
        }
        set x [expr {min(max($target_x - $width / 2, $x_min), $x_max - $width)}]
        set x [expr {$row_x + (($x - $row_x) / $::site_width) * $::site_width}]
        if {$x < $x_min} {
          set x [expr {$x + $::site_width}]
        }
        if {$x + $width > $x_max} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $::row_height / 2 - $target_y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y $index [$row getOrient]]
          set best_cost $cost
        }
      }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites for [$inst getName]"
  }
  lassign $best x y index orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $index [list $x [expr {$x + $width}]]
  return $best_cost
}

proc place_near { inst } {
  lassign [centre [dict get $::near_of $inst]] x y
  set ::worst_distance [expr {max($::worst_distance, [place_at_target $inst $x $y])}]
  dict set ::new_cell_ids [$inst getId] 1
}

proc release_sites { inst } {
  set index [expr {([lindex [$inst getLocation] 1] - $::row_y0) / $::row_height}]
  set x [lindex [$inst getLocation] 0]
  set range [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  set ranges [dict get $::occupied $index]
  set at [lsearch -exact $ranges $range]
  if {$at < 0} {
    error "ECO: [$inst getName] is not in the site map"
  }
  dict set ::occupied $index [lreplace $ranges $at $at]
}

# Cells are placed once every new cell that they serve has its place.
set placed [dict create]
set worst_distance 0
set pending $new_cells
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set near [dict get $near_of $inst]
    set ready 1
    foreach object $near {
      if {[dict exists $new_cell_ids [$object getId]] && ![dict exists $placed [$object getId]]} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $inst
      continue
    }
    lassign [centre $near] x y
    set worst_distance [expr {max($worst_distance, [place_at_target $inst $x $y])}]
    dict set placed [$inst getId] 1
  }
  if {[llength $waiting] == [llength $pending]} {
    error "ECO: the places of [join [lmap inst $waiting {$inst getName}] {, }] depend on each other"
  }
  set pending $waiting
}
puts "ECO: [llength $new_cells] cells placed, farthest [expr {$worst_distance / double($microns)}] um from its target"

# LONG NETS
# A new net longer than the repeater distance gets buffers at equal steps
# from its driver towards the centre of its loads, the first beside the
# driver.
set repeater_distance [expr {350 * $microns}]
set repeater_cell sky130_fd_sc_hd__buf_6
proc add_repeaters { net name } {
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [location [$driver getInst]] driver_x driver_y
  lassign [centre [lmap iterm $loads {$iterm getInst}]] load_x load_y
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set count [expr {int(ceil(double($distance) / $::repeater_distance))}]
  if {$count < 2} {
    return 0
  }
  set input $net
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {int($driver_x + ($load_x - $driver_x) * double($step) / $count)}]
    set y [expr {int($driver_y + ($load_y - $driver_y) * double($step) / $count)}]
    set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $::repeater_cell] ${name}_$step]
    lappend ::new_cells $repeater
    dict set ::new_cell_ids [$repeater getId] 1
    set ::worst_distance [expr {max($::worst_distance, [place_at_target $repeater $x $y])}]
    set output [add_net ${name}_${step}_net]
    attach $repeater A $input
    attach $repeater X $output
    set input $output
  }
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $input
  }
  return $count
}

set repeaters 0
for {set bit 0} {$bit < 12} {incr bit} {
  incr repeaters [add_repeaters [lindex $held $bit] eco_threshold_held_repeater_$bit]
}
incr repeaters [add_repeaters $load eco_threshold_load_repeater]
puts "ECO: $repeaters repeaters on the long nets"

# TREES AND SCAN CHAINS
# Each group of new registers joins its domain's chain right after a
# register on the same clock leaf, so that shift hold stays as in release
# 1.1. The chain continues from the last new register.
attach_trees $threshold_registers register 1
attach_trees $new_held_registers held 1
attach_trees $copy_registers copy 0

# The next scan input after a register, through buffers and pairs of
# inverters.
proc chain_successor { inst } {
  set step [chain_step [pin_net $inst Q]]
  if {[lindex $step 0] ne "register"} {
    return ""
  }
  return [lindex $step 2]
}

proc chain_step { net } {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return [list register $inst $iterm]
      }
      if {[is_buffer $inst]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}] 0]
        lappend pending [list $output [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return ""
}

proc join_chain { group name } {
  set first [lindex $group 0]
  set clock [pin_net [dict get $::tree_pins $first] CLK]
  set best ""
  set best_distance 0
  lassign [location $first] x y
  set sinks {}
  foreach leaf [tree_leaves $clock {CLK}] {
    lappend sinks {*}[$leaf getITerms]
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $group || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    # A synchronizer's first stage keeps its next stage right after it.
    set successor [chain_successor $inst]
    if {$successor eq "" || [pin_net [$successor getInst] D] eq [pin_net $inst Q]} {
      continue
    }
    lassign [location $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no chained register on the tree of [$clock getName] for [$first getName]"
  }
  # A buffer beside the chosen register takes the chain to the group, so
  # that the register keeps a short scan wire.
  # The group is chained in nearest-neighbour order from the chosen register.
  set ordered {}
  set left $group
  lassign [location $best] x y
  while {[llength $left] > 0} {
    set next [lindex [lsort -integer -index 1 [lmap inst $left {
      lassign [location $inst] other_x other_y
      list $inst [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }]] 0 0]
    lappend ordered $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [location $next] x y
  }
  set group $ordered
  set successor [chain_successor $best]
  set scan_buffer [add_cell sky130_fd_sc_hd__buf_2 eco_threshold_${name}_scan_in [list $best]]
  place_near $scan_buffer
  attach $scan_buffer A [$successor getNet]
  set scan_net [add_net eco_threshold_${name}_scan_in_net]
  attach $scan_buffer X $scan_net
  foreach inst $group {
    attach $inst SCD $scan_net
    set scan_net [pin_net $inst Q]
  }
  attach [$successor getInst] [[$successor getMTerm] getName] $scan_net
  puts "ECO: [llength $group] registers join the chain after [$best getName], before [[$successor getInst] getName]"
}

join_chain $threshold_registers register
join_chain $new_held_registers held
join_chain $copy_registers copy

# SIZES, BUFFERS AND HOLD
# The flow's repairs size the new cells and buffer the new nets, for slew
# and then for hold at both corners, while every start cell and net is held
# by dont_touch and every start cell is locked. A new cell that reads a
# start net keeps its size, so that the start driver keeps its load. Resized
# cells and new buffers then take the free sites nearest to their place.
proc hold_start {} {
  set ::kept_cells [dict create]
  set ::kept_nets [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_cell_ids [$inst getId]]} {
      dict set ::kept_cells [$inst getId] [list [$inst isDoNotTouch] [$inst getPlacementStatus] [$inst getLocation]]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set new_net_ids [dict create]
  foreach net $::new_nets {
    dict set new_net_ids [$net getId] 1
  }
  foreach net [$::block getNets] {
    if {![dict exists $new_net_ids [$net getId]]} {
      dict set ::kept_nets [$net getId] [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  set ::held_sizes {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::kept_nets [[$iterm getNet] getId]]} {
        $inst setDoNotTouch 1
        lappend ::held_sizes $inst
        break
      }
    }
  }
}

proc release_start {} {
  dict for {id kept} $::kept_cells {
    set inst [odb::dbInst_getInst $::block $id]
    lassign $kept flag status place
    $inst setDoNotTouch $flag
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $place} {
      error "ECO: a repair moved start cell [$inst getName]"
    }
  }
  foreach inst $::held_sizes {
    $inst setDoNotTouch 0
  }
  dict for {id flag} $::kept_nets {
    [odb::dbNet_getNet $::block $id] setDoNotTouch $flag
  }
}

proc repair_new { name command } {
  set sites [dict create]
  foreach inst $::new_cells {
    dict set sites [$inst getId] [list [$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getName]]
  }
  estimate_parasitics -placement
  {*}$command
  set changed 0
  foreach inst $::new_cells {
    lassign [dict get $sites [$inst getId]] place width master
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $place} {
      continue
    }
    set index [expr {([lindex $place 1] - $::row_y0) / $::row_height}]
    set at [lsearch -exact [dict get $::occupied $index] [list [lindex $place 0] [expr {[lindex $place 0] + $width}]]]
    dict set ::occupied $index [lreplace [dict get $::occupied $index] $at $at]
    place_at_target $inst [expr {[lindex $place 0] + $width / 2}] [expr {[lindex $place 1] + $::row_height / 2}]
    incr changed
  }
  set added 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::kept_cells [$inst getId]] || [dict exists $::new_cell_ids [$inst getId]]} {
      continue
    }
    lappend ::new_cells $inst
    dict set ::new_cell_ids [$inst getId] 1
    lassign [location $inst] x y
    set ::worst_distance [expr {max($::worst_distance, [place_at_target $inst $x $y])}]
    incr added
  }
  set known [dict create]
  foreach net $::new_nets {
    dict set known [$net getId] 1
  }
  foreach net [$::block getNets] {
    if {![dict exists $::kept_nets [$net getId]] && ![dict exists $known [$net getId]]} {
      lappend ::new_nets $net
    }
  }
  puts "ECO: the $name repair resized or moved $changed new cells and added $added"
}

hold_start
repair_new design {repair_design -slew_margin 45 -cap_margin 20}
repair_new hold {repair_timing -hold -hold_margin 0.1}
release_start

estimate_parasitics -placement
set size_bound 0.35
set slow_start {}
dict for {id net} $touched_nets {
  set driver [driver_of $net]
  if {$driver eq "" || [dict exists $new_cell_ids [[$driver getInst] getId]]} {
    continue
  }
  set slew [output_slew [$driver getInst]]
  if {$slew > $size_bound} {
    set before [expr {[dict exists $start_slew [[$driver getInst] getId]] ? [format %.3f [dict get $start_slew [[$driver getInst] getId]]] : "-"}]
    lappend slow_start "[[$driver getInst] getName] [format %.3f $slew] (before $before)"
  }
}
puts "ECO: [llength $slow_start] start cells drive a changed net over $size_bound ns: [join $slow_start {, }]"

# CHAIN REPORT
# Every chain is traced again from its scan input, and the report keeps the
# columns and domains of release 1.1's report.
set start_report [open $::env(ECO_CHAIN_REPORT_START)]
set domains [dict create]
foreach line [lrange [split [read $start_report] "\n"] 1 end] {
  if {[llength $line] >= 6} {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
}
close $start_report
set stream [open $::env(ECO_CHAIN_REPORT) w]
puts $stream [format "%-6s %-9s %6s %9s  %s  %s" chain domain length wire_um first last]
dict for {chain domain} $domains {
  set members {}
  set wire 0
  set step [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[lindex $step 0] eq "register"} {
    set inst [lindex $step 1]
    if {[llength $members] > 0} {
      lassign [location [lindex $members end]] last_x last_y
      lassign [location $inst] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lappend members $inst
    if {[llength $members] > 100000} {
      error "ECO: chain $chain does not end"
    }
    set step [chain_step [pin_net $inst Q]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    error "ECO: chain $chain ends at {$step} after [llength $members] registers"
  }
  puts $stream [format "%-6s %-9s %6d %9d  %s  %s" $chain $domain [llength $members] \
    [expr {round($wire / double($microns))}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $stream
check_placement -verbose -report_file $report_dir/threshold_eco_placement.rpt

# ROUTING
# Every net with a new or changed pin loses its wires and is routed again.
foreach net $new_nets {
  dict set touched_nets [$net getId] $net
}
set rerouted {}
dict for {id net} $touched_nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"
global_route -end_incremental

set drc_report $report_dir/threshold_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/threshold_eco_antennas.log
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "ECO: the router left violations, see $drc_report"
}
# ROUTED SLEWS
# Some new nets route longer than the placement estimate. A new driver over
# the bound at the extraction takes the next size, at the free sites nearest
# to its place, and its nets are routed again.
proc larger_master { master } {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> candidate] && ![get_property $cell dont_use] \
        && $candidate > $size && ($best eq "" || $candidate < $best_size)} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

set routed_bound $::env(ECO_ROUTED_SLEW)
set clock_routed_bound $::env(ECO_CLOCK_ROUTED_SLEW)
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $report_dir/threshold_eco.spef
  read_spef $report_dir/threshold_eco.spef
  set slow {}
  foreach inst $new_cells {
    set slew [output_slew $inst]
    set bound $routed_bound
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set bound $clock_routed_bound
      }
    }
    if {$slew > $bound} {
      set larger [larger_master [[$inst getMaster] getName]]
      if {$larger eq ""} {
        puts "ECO: [$inst getName] [[$inst getMaster] getName] is the largest at [format %.3f $slew] ns"
      } else {
        lappend slow $inst $larger $slew
      }
    }
  }
  puts "ECO: routed slews, round $round, [expr {[llength $slow] / 3}] new drivers over $routed_bound ns"
  if {[llength $slow] == 0} {
    break
  }
  global_route -start_incremental
  set nets [dict create]
  foreach {inst larger slew} $slow {
    lassign [location $inst] x y
    if {[is_buffer $inst]} {
      # A buffer takes the next size, at the free sites nearest to its place.
      puts "ECO: [$inst getName] [[$inst getMaster] getName] -> $larger ([format %.3f $slew] ns)"
      release_sites $inst
      $inst swapMaster [[ord::get_db] findMaster $larger]
      place_at_target $inst $x $y
      set changed $inst
    } else {
      # Any other cell, a register above all, keeps its size and place, and
      # a buffer beside it takes its loads.
      set pin [output_pin $inst]
      set net [pin_net $inst $pin]
      set master [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_4"}]
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [$inst getName]_load_$round]
      lappend new_cells $buffer
      dict set new_cell_ids [$buffer getId] 1
      place_at_target $buffer $x $y
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set output [add_net [$inst getName]_load_${round}_net]
      $output setSigType [$net getSigType]
      attach $buffer A $net
      attach $buffer X $output
      foreach iterm $loads {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $output
      }
      puts "ECO: [$inst getName] ([format %.3f $slew] ns) drives buffer [$buffer getName]"
      set changed $buffer
      dict set nets [$net getId] $net
    }
    foreach iterm [$changed getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getId] $net
      }
    }
  }
  dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $report_dir/threshold_eco_antennas.log
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "ECO: the router left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file $report_dir/threshold_eco_placement.rpt

# REPORTS
set stream [open $report_dir/threshold_eco_cells.rpt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $stream "added [$inst getName] [[$inst getMaster] getName] [expr {$x / double($microns)}] [expr {$y / double($microns)}]"
}
foreach entry $removed {
  puts $stream "removed $entry"
}
foreach name [lsort $rerouted] {
  puts $stream "rerouted $name"
}
close $stream

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/threshold_eco.spef
read_spef $report_dir/threshold_eco.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -through [get_pins eco_threshold_below/*] -format full_clock_expanded -digits 3
report_checks -path_delay max -through [get_pins eco_threshold_copy_0/X] -digits 3
report_checks -path_delay min -through [get_pins eco_threshold_copy_0/X] -digits 3
write_db $::env(ECO_OUTPUT_DB)
