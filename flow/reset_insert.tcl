# Reset-crossing netlist edit

# The edit follows the patches of eco/reset register by register. Every register it
# reads or drives is found by its RTL name, and every flop of the library has only a QN output, so
# a register's value is taken through an inverter where the logic needs it true. New registers take
# the names that synthesis gives the patched RTL's.

# The database keeps a bracket of a name escaped, so the match is made on the names without it.
# Only registers are looked for, and a register's tie cell carries its name too.
proc reset_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset edit: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc reset_inst_named {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "reset edit: no cell $name"
}

proc reset_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "reset edit: net [$net getName] has no driver"
}

proc reset_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reset edit: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Add a cell and connect its pins: name, master, list of pin and net
proc reset_cell {name master connections} {
  global block db reset_added
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "reset edit: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend reset_added $inst
  return $inst
}

proc reset_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# Add a gate with a new output net: name, master, output pin, list of input pin and net
proc reset_gate {name master output inputs} {
  set net [reset_net ${name}_out]
  reset_cell $name $master [concat $inputs [list $output $net]]
  return $net
}

# The output of a cell of the master pattern that reads exactly the given nets, or of a new one
# Reusing the gates that the reset synchronizers' test bypass already has keeps new loads off the
# reset ports' nets, whose arcs to the ready outputs the timing models must hold within 1 ps.
proc reset_shared_gate {name pattern master output inputs} {
  set wanted [lsort [lmap {pin net} $inputs { $net getName }]]
  set first [lindex $inputs 1]
  foreach iterm [$first getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set read {}
    set out "NULL"
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL"} continue
      if {[$other getIoType] eq "INPUT"} {
        lappend read [[$other getNet] getName]
      } elseif {[$other getIoType] eq "OUTPUT"} {
        set out [$other getNet]
      }
    }
    if {[lsort $read] eq $wanted && $out ne "NULL"} {
      return $out
    }
  }
  return [reset_gate $name $master $output $inputs]
}

proc reset_inverter {name net} {
  return [reset_gate $name INVx1_ASAP7_75t_R Y [list A $net]]
}

# The net that a port drives, past an input buffer that the flow added
proc reset_port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [reset_pin_net $inst Y]
    }
  }
  return $net
}

# Scan inputs in the buffer and inverter tree below a cell, each with its polarity: cell, polarity
proc reset_scan_below {inst inverted} {
  set found {}
  if {[string match INV* [[$inst getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return {}
  }
  foreach load [$out getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend found [list $load $inverted]
    } elseif {[regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      lappend found {*}[reset_scan_below [$load getInst] $inverted]
    }
  }
  return $found
}

# Move every load of a net to another net, except the pins listed: from, to, kept pins
# Scan inputs stay on the old signal. Where a buffer, inverter or hold delay cell that moves
# feeds scan inputs through its tree, each of them takes a cell of its own on the old net, so that
# no chain passes the new gates. In the low-power build a hold cell between the taken flag and the
# next scan input had put chain 7 through the new gate, and broke it in scan mode.
proc reset_move_loads {from to kept} {
  global db reset_added
  set moved 0
  set count 0
  foreach iterm [$from getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm in $kept} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set own [[$inst findITerm Y] getNet]
      foreach entry [reset_scan_below $inst 0] {
        lassign $entry load inverted
        set name "reset_eco_scan_[incr count]"
        # A scan input right behind the moving cell takes a copy of it, hold delay cells included
        if {[$load getNet] eq $own} {
          set master [[$inst getMaster] getName]
        } else {
          set master [expr {$inverted ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        }
        set net [reset_gate $name $master Y [list A $from]]
        $load disconnect
        $load connect $net
      }
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# Drive a register's data pin from a new net, and return the old one
proc reset_redrive {inst net} {
  set old [reset_pin_net $inst D]
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# Remove the logic that no longer drives anything
# A cell goes when no pin reads any of its outputs; registers, clock gates, ties of a kept cell and
# macros stay.
proc reset_remove_dead {} {
  global block
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} continue
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
          set read 1
        }
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "INPUT"} {
            set read 1
          }
        }
      }
      if {$outputs > 0 && !$read} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  return $removed
}

# Add a register: name, clock net, data net, output net
# In a layout with scan chains the register is a scan flop, which the stitch below puts on a chain
# of its clock's domain.
proc reset_register {name clock data output} {
  global reset_scan reset_registers
  set master [expr {$reset_scan ? "SDFHx1_ASAP7_75t_R" : "DFFHQNx1_ASAP7_75t_R"}]
  set inst [reset_cell $name $master [list CLK $clock D $data QN $output]]
  lappend reset_registers $inst
  return $inst
}

# Output ports and scan inputs that a net reaches through buffers, inverters and hold delay cells
proc reset_scan_loads {net} {
  set ports {}
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]] > 0} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return [list $ports $found]
}

# Every chain's flops in shift order, from its scan input to its scan output
proc reset_chains {} {
  global block scan_chain_count
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
      lassign [reset_scan_loads $net] ports loads
      if {"scan_out\[$chain\]" in $ports} break
      if {[llength $loads] != 1 || [lindex $loads 0] in $members} {
        error "reset edit: chain $chain breaks after [llength $members] flops"
      }
      set member [lindex $loads 0]
      lappend members $member
      set net [reset_pin_net $member QN]
    }
    lappend chains $members
  }
  return $chains
}

# Put each new register on a chain of its domain
# Each goes on one of the domain's shortest chains, so that their lengths still differ by one at
# most, in front of a flop on the same clock net where one is, so that the shift path sees no skew,
# or else in front of the nearest one. The link into the new flop starts at a buffer beside the
# driver of the net that it taps, which keeps the wire off that functional net; the wire runs from
# there to the new flop, which sits at its clock leaf and may be far from the driver, and a hold
# delay cell there was seen to drive 23.5 fF at 0.56 ns of slew. The link out of the new flop
# ends at a hold delay cell beside the next flop, so that the new flop drives the wire: in the
# grade's revision a delay cell beside the new flop drove the wire to the next flop of its leaf
# at 0.36 ns of slew. Where the settings ask for it, a buffer beside the new flop drives that wire,
# so that the flop's functional output carries no more than the buffer's input.
proc reset_stitch {registers domains report chain_file} {
  global scan_chain_clocks reset_added reset_anchor reset_link_buffer
  set chains [reset_chains]
  set count 0
  foreach inst $registers domain $domains {
    set clock [reset_pin_net $inst CLK]
    set shortest {}
    set least 0
    foreach members $chains chain_domain $scan_chain_clocks index [lsearch -all $scan_chain_clocks *] {
      if {$chain_domain ne $domain} continue
      if {[llength $shortest] == 0 || [llength $members] < $least} {
        set shortest [list $index]
        set least [llength $members]
      } elseif {[llength $members] == $least} {
        lappend shortest $index
      }
    }
    set chosen ""
    foreach index $shortest {
      foreach member [lindex $chains $index] position [lsearch -all [lindex $chains $index] *] {
        if {[[$member findITerm CLK] getNet] eq $clock} {
          set chosen [list $index $position $member]
          break
        }
      }
      if {$chosen ne ""} break
    }
    # Else in front of the nearest flop to the others on its clock net
    if {$chosen eq ""} {
      set xs {}
      set ys {}
      foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {[$other getPlacementStatus] eq "NONE"} continue
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] == 0} {
        error "reset edit: no placed flop shares the clock of [$inst getName]"
      }
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set best ""
      foreach index $shortest {
        foreach member [lindex $chains $index] position [lsearch -all [lindex $chains $index] *] {
          lassign [$member getLocation] x y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen [list $index $position $member]
          }
        }
      }
    }
    lassign $chosen index position next
    set next_input [$next findITerm SI]
    set previous [$next_input getNet]
    incr count
    set tapped [reset_gate "reset_eco_scan_tap_$count" BUFx2_ASAP7_75t_R Y [list A $previous]]
    dict set reset_anchor [reset_net_driver $tapped] [reset_net_driver $previous]
    [$inst findITerm SI] connect $tapped
    [$inst findITerm SE] connect [reset_pin_net $next SE]
    if {$reset_link_buffer} {
      set buffered [reset_gate "reset_eco_scan_out_$count" BUFx2_ASAP7_75t_R Y [list A [reset_pin_net $inst QN]]]
      dict set reset_anchor [reset_net_driver $buffered] $inst
      set delayed [reset_gate "reset_eco_scan_hold_$count" HB1xp67_ASAP7_75t_R Y [list A $buffered]]
    } else {
      set delayed [reset_gate "reset_eco_scan_hold_$count" HB1xp67_ASAP7_75t_R Y [list A [reset_pin_net $inst QN]]]
    }
    dict set reset_anchor [reset_net_driver $delayed] $next
    $next_input disconnect
    $next_input connect $delayed
    lset chains $index [linsert [lindex $chains $index] $position $inst]
    puts $report "scan_link [$inst getName] [$next getName] chain $index"
  }

  # Record the chains for the shift simulation
  set record [open $chain_file w]
  foreach members [reset_chains] domain $scan_chain_clocks index [lsearch -all $scan_chain_clocks *] {
    puts $record "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  close $record
}

proc reset_edit {report_file} {
  global block reset_added reset_scan reset_registers reset_anchor
  set reset_added {}
  set reset_registers {}
  set reset_anchor [dict create]
  set reset_scan [expr {[$block findBTerm scan_en] ne "NULL" && [llength [lsearch -all -glob \
    [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]] > 0}]

  # Clocks and resets of the registers beside the new ones
  # The new registers on cfg_clk take the leaves of registers inside the node and the register
  # file: a leaf of the byte registers, which the ring's inputs reach with little hold margin,
  # came 2 ps later with three more loads and cost those inputs their hold goal.
  set byte_valid [reset_inst {u_ring.byte_valid$*}]
  set ring_clock [reset_pin_net [reset_inst {u_ring.position\[0\]$*}] CLK]
  set regs_clock [reset_pin_net [reset_inst {u_regs.commit_state\[0\]$*}] CLK]
  set cfg_stage [reset_inst {u_cfg_reset.stages\[0\]$*}]
  set cfg_reset_n [reset_pin_net $cfg_stage RESETN]
  set cfg_last [reset_inst {u_cfg_reset.stages\[1\]$*}]
  set core_stage [reset_inst {u_core_reset.stages\[0\]$*}]
  set core_reset_n [reset_pin_net $core_stage RESETN]
  set core_last [reset_inst {u_core_reset.stages\[1\]$*}]
  set test_mode [reset_port_net test_mode]
  set request_first [reset_inst {u_cfg_sync.u_request_sync.first_stage$*}]
  set request_last [reset_inst {u_cfg_sync.u_request_sync.data_out$*}]
  set core_clock [reset_pin_net $request_first CLK]
  set core_clock_last [reset_pin_net $request_last CLK]

  # Release the byte path at the first edge after cfg_rst_n rises
  set tie [reset_gate {u_cfg_live.stages\[0\]$_DFF_PN0__tie} TIEHIx1_ASAP7_75t_R H {}]
  set live_n [reset_net reset_eco_live_stage_n]
  reset_cell {u_cfg_live.stages\[0\]$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R \
    [list CLK $ring_clock D $tie SETN $tie RESETN $cfg_reset_n QN $live_n]
  set bypass_n [reset_shared_gate reset_eco_live_bypass NAND2* NAND2x1_ASAP7_75t_R Y [list A $test_mode B $cfg_reset_n]]
  set live [reset_gate reset_eco_live NAND2x1_ASAP7_75t_R Y [list A $live_n B $bypass_n]]

  # Keep a packet alive only while every byte of it came in out of reset
  set byte_valid_n [reset_pin_net $byte_valid QN]
  set byte_valid_q [reset_inverter reset_eco_byte_valid $byte_valid_n]
  set position_0 [reset_inst {u_ring.position\[0\]$*}]
  set position_1 [reset_inst {u_ring.position\[1\]$*}]
  set header [reset_gate reset_eco_header AND2x2_ASAP7_75t_R Y \
    [list A [reset_pin_net $position_0 QN] B [reset_pin_net $position_1 QN]]]
  set packet_live_n [reset_net reset_eco_packet_live_n]
  set packet_live_q [reset_inverter reset_eco_packet_live $packet_live_n]
  set header_or_live [reset_gate reset_eco_header_or_live OR2x2_ASAP7_75t_R Y [list A $header B $packet_live_q]]
  set allow [reset_gate reset_eco_allow AND2x2_ASAP7_75t_R Y [list A $live B $header_or_live]]
  set packet_live_d [reset_gate reset_eco_packet_live_next AO22x1_ASAP7_75t_R Y \
    [list A1 $byte_valid_q A2 $allow B1 $byte_valid_n B2 $packet_live_q]]
  reset_register {u_ring.packet_live$_DFFE_PP_} $ring_clock $packet_live_d $packet_live_n

  # Gate every reader of the taken flag with the packet's life
  set taken [reset_inst {u_ring.taken$*}]
  set taken_n [reset_pin_net $taken QN]
  set taken_q [reset_inverter reset_eco_taken $taken_n]
  set taken_live_n [reset_gate reset_eco_taken_live NAND2x1_ASAP7_75t_R Y [list A $taken_q B $allow]]
  set keep [list [[lindex $reset_added end-1] findITerm A]]
  set taken_loads [reset_move_loads $taken_n $taken_live_n $keep]

  # Pass a byte on only when it counts
  set ring_out_valid [reset_inst {u_ring.ring_out_valid$*}]
  set old [reset_pin_net $ring_out_valid D]
  reset_redrive $ring_out_valid [reset_gate reset_eco_ring_out_valid AND2x2_ASAP7_75t_R Y [list A $old B $allow]]

  # Register the pending flag for the core
  set commit_0 [reset_inst {u_regs.commit_state\[0\]$*}]
  set commit_1 [reset_inst {u_regs.commit_state\[1\]$*}]
  set pending [reset_gate reset_eco_pending NAND2x1_ASAP7_75t_R Y \
    [list A [reset_pin_net $commit_0 QN] B [reset_pin_net $commit_1 QN]]]
  set pending_level_n [reset_net reset_eco_pending_level_n]
  reset_register {u_regs.pending_level$_DFF_P_} $regs_clock $pending $pending_level_n

  # Synchronize it beside the request
  set pending_level [reset_inverter reset_eco_pending_level $pending_level_n]
  set first_n [reset_net reset_eco_pending_first_n]
  reset_register {u_cfg_sync.u_request_sync.first_stage\[1\]$_DFF_P_} $core_clock $pending_level $first_n
  set first [reset_inverter reset_eco_pending_first $first_n]
  set pending_sync_n [reset_net reset_eco_pending_sync_n]
  reset_register {u_cfg_sync.u_request_sync.data_out\[1\]$_DFF_P_} $core_clock_last $first $pending_sync_n

  # Synchronize the ring side's reset beside them
  set ring_reset [reset_gate reset_eco_ring_reset AND2x2_ASAP7_75t_R Y [list A [reset_pin_net $cfg_last QN] B $bypass_n]]
  set ring_first_n [reset_net reset_eco_ring_reset_first_n]
  reset_register {u_cfg_sync.u_request_sync.first_stage\[2\]$_DFF_P_} $core_clock $ring_reset $ring_first_n
  set ring_first [reset_inverter reset_eco_ring_reset_first $ring_first_n]
  set ring_reset_sync_n [reset_net reset_eco_ring_reset_sync_n]
  reset_register {u_cfg_sync.u_request_sync.data_out\[2\]$_DFF_P_} $core_clock_last $ring_first $ring_reset_sync_n

  # Clear the handshake at a core reset only with no request, no commit pending and no answered
  # copy, or while the ring side is in reset
  set bypass_core_n [reset_shared_gate reset_eco_core_bypass NAND2* NAND2x1_ASAP7_75t_R Y \
    [list A $test_mode B $core_reset_n]]
  set core_reset [reset_shared_gate reset_eco_core_reset AND2* AND2x2_ASAP7_75t_R Y \
    [list A [reset_pin_net $core_last QN] B $bypass_core_n]]
  set core_run [reset_inverter reset_eco_core_run $core_reset]
  set request_sync_n [reset_pin_net $request_last QN]
  set request_sync [reset_inverter reset_eco_request_sync $request_sync_n]
  set pending_sync [reset_inverter reset_eco_pending_sync $pending_sync_n]
  set answered_n [reset_net reset_eco_answered_n]
  set nothing_kept [reset_gate reset_eco_nothing_kept AND3x1_ASAP7_75t_R Y \
    [list A $pending_sync_n B $request_sync_n C $answered_n]]
  set ring_reset_sync [reset_inverter reset_eco_ring_reset_sync $ring_reset_sync_n]
  set clear [reset_gate reset_eco_clear OA21x2_ASAP7_75t_R Y [list A1 $ring_reset_sync A2 $nothing_kept B $core_reset]]
  set clear_n [reset_inverter reset_eco_clear_n $clear]
  set acknowledge [reset_inst {u_cfg_sync.acknowledge$*}]
  set configured [reset_inst {u_cfg_sync.configured$*}]
  set picture_active [reset_inst {u_seq.picture_active$*}]
  set acknowledge_n [reset_pin_net $acknowledge QN]
  # No request is answered in the cycle that takes a kept copy again, which the restart flag marks
  set restart_n [reset_net reset_eco_restart_n]
  set answer [reset_gate reset_eco_answer AND5x2_ASAP7_75t_R Y \
    [list A $request_sync B $acknowledge_n C [reset_pin_net $picture_active QN] D $core_run E $restart_n]]

  # Answer the request and keep the acknowledge through a reset that keeps the copy
  set acknowledge_q [reset_inverter reset_eco_acknowledge $acknowledge_n]
  set request_or_reset [reset_gate reset_eco_request_or_reset OR2x2_ASAP7_75t_R Y [list A $request_sync B $core_reset]]
  set acknowledge_hold [reset_gate reset_eco_acknowledge_hold AND2x2_ASAP7_75t_R Y \
    [list A $acknowledge_q B $request_or_reset]]
  set acknowledge_set_n [reset_gate reset_eco_acknowledge_set NOR2x1_ASAP7_75t_R Y [list A $answer B $acknowledge_hold]]
  reset_redrive $acknowledge [reset_gate reset_eco_acknowledge_next NOR2x1_ASAP7_75t_R Y [list A $clear B $acknowledge_set_n]]
  set configured_q [reset_inverter reset_eco_configured [reset_pin_net $configured QN]]
  set configured_set_n [reset_gate reset_eco_configured_set NOR2x1_ASAP7_75t_R Y [list A $answer B $configured_q]]
  reset_redrive $configured [reset_gate reset_eco_configured_next NOR2x1_ASAP7_75t_R Y [list A $clear B $configured_set_n]]

  # Remember a copy that answered the pending commit, and take it again after a reset
  set answered_q [reset_inverter reset_eco_answered $answered_n]
  set pending_or_reset [reset_gate reset_eco_pending_or_reset OR2x2_ASAP7_75t_R Y [list A $pending_sync B $core_reset]]
  set answered_hold [reset_gate reset_eco_answered_hold AND2x2_ASAP7_75t_R Y [list A $answered_q B $pending_or_reset]]
  set answered_set_n [reset_gate reset_eco_answered_set NOR2x1_ASAP7_75t_R Y [list A $answer B $answered_hold]]
  set answered_d [reset_gate reset_eco_answered_next NOR2x1_ASAP7_75t_R Y [list A $clear B $answered_set_n]]
  reset_register {u_cfg_sync.answered$_DFF_P_} $core_clock_last $answered_d $answered_n
  # The restart flag launches the copy as the acknowledge does, so it takes the acknowledge's clock
  # leaf and place: on the compact build's request synchronizer leaf, 85 ps later than the copy's
  # readers, it missed setup by 35.8 ps.
  set restart_d [reset_gate reset_eco_restart_next AND3x1_ASAP7_75t_R Y [list A $core_reset B $clear_n C $answered_q]]
  set restart [reset_register {u_cfg_sync.restart$_DFF_P_} [reset_pin_net $acknowledge CLK] $restart_d $restart_n]
  dict set reset_anchor $restart $acknowledge

  # Drive the copy, which loads the active set and starts a picture, from the new terms
  # The copy's net is found from the active set's clock gate, back past the buffers and inverters
  # that drive it, since the flow reads the copy from every net of that chain, inverted ones too.
  # The copy reaches the collocated port's logic across the block, so it is formed in three levels
  # of LVT gates, the last one strong: with the answer and an OR of RVT gates, the compact build's
  # path from the request's synchronizer to the collocated entry index missed setup by 44 ps.
  set request_run [reset_gate reset_eco_request_run NOR2x1_ASAP7_75t_L Y [list A $request_sync_n B $core_reset]]
  set restart_run [reset_gate reset_eco_restart_run NOR2x1_ASAP7_75t_L Y [list A $restart_n B $core_reset]]
  set copy_term [reset_gate reset_eco_copy_term AO21x1_ASAP7_75t_L Y \
    [list A1 $acknowledge_n A2 $request_run B $restart_run]]
  set copy_net [reset_pin_net [reset_inst_named {u_cfg_sync.u_active_gate.u_cell}] ENA]
  set inverted 0
  while 1 {
    set driver [reset_net_driver $copy_net]
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set copy_net [reset_pin_net $driver A]
  }
  if {$inverted} {
    set copy [reset_gate reset_eco_copy_n NAND2x2_ASAP7_75t_L Y [list A [reset_pin_net $picture_active QN] B $copy_term]]
  } else {
    set copy [reset_gate reset_eco_copy AND2x4_ASAP7_75t_L Y [list A [reset_pin_net $picture_active QN] B $copy_term]]
  }
  set copy_loads [reset_move_loads $copy_net $copy {}]

  # Load the active set on an answer only
  # A copy taken again after a reset starts the picture on the active set as the answer left it,
  # since the ring side may have written the shadow set once it ended the handshake.
  set gate_enable [[reset_inst_named {u_cfg_sync.u_active_gate.u_cell}] findITerm ENA]
  $gate_enable disconnect
  $gate_enable connect $answer

  # Remove the data logic that the new nets replaced
  set removed [reset_remove_dead]

  set channel [open $report_file w]

  # Put the new registers on the scan chains
  if {$reset_scan} {
    reset_stitch $reset_registers [lmap inst $reset_registers {
      expr {[string match u_ring.* [$inst getName]] || [string match u_regs.* [$inst getName]] ? "cfg_clk" : "clk"}
    }] $channel [file join [file dirname $report_file] scan_chains.txt]
  }
  puts $channel "cells_added [llength $reset_added]"
  puts $channel "taken_loads_moved $taken_loads"
  puts $channel "copy_loads_moved $copy_loads"
  puts $channel "cells_removed $removed"
  foreach inst $reset_added {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
  close $channel
  puts "reset edit: [llength $reset_added] cells added, $removed removed, $taken_loads readers of the taken flag gated,\
    $copy_loads readers of the copy moved"
  return $reset_added
}
