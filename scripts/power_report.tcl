# Power of one level at SS from an RTL-simulation VCD, one report per instance of the level

# Scopes are VCD paths, / between levels; POWER_PORT_SCOPE, if set, holds the level's ports.
# POWER_SPEF, if set, holds the level's extracted parasitics; without it, placement estimates.
set odb $::env(POWER_ODB)
set sdc $::env(POWER_SDC)
set vcd $::env(POWER_VCD)
set scopes $::env(POWER_SCOPES)
set out $::env(POWER_OUT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set bank_lib $::env(POWER_BANK_LIB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [concat [list $odb $sdc $vcd] $spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Liberty tables of the kit warn on every read (STA-1212)
suppress_message STA 1212
set_thread_count $::env(POWER_THREADS)

# Database first, so that the threshold voltages in use decide which SS Liberty files to read
read_db $odb
set block [ord::get_db_block]
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    dict set flavours $suffix 1
  }
}
set vt_names {R RVT L LVT SL SLVT}
foreach suffix [dict keys $flavours] {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_[dict get $vt_names $suffix]_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# The SRAM has a typical view only; the bank is a macro of the top with its own SS view
read_liberty $lib_dir/fakeram_256x128.lib
set bank [$block findInst u_bank0]
set bank_view ""
if {$bank ne "NULL" && [[$bank getMaster] getName] eq "llc_bank"} {
  if {![file exists $bank_lib]} {
    error "missing $bank_lib"
  }
  read_liberty $bank_lib
  set bank_view $bank_lib
}

if {$spef ne ""} {
  # Extracted wires, and the clocks through the built tree: the port budgets of the SDC then count
  # from the registers' mean arrival, and the tree's cells get their real slews
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set parasitics "extracted $spef"
  set clocks propagated
} else {
  # Mission-mode SDC as sign-off reads it before the tree; clocks stay ideal, wires from placement
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # As the flow's stages: clock wires on M5, not the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
  set clocks ideal
}
report_parasitic_annotation > $out/parasitics.rpt

# Register activity from the VCD. read_vcd matches ports and leaf pins by their RTL names; the flattened
# netlist names a flop u_line.u_fvb.beat0_data[3]_reg and drives QN, so each register bit of the VCD
# is matched to its flop here and annotated on the flop's output.
proc vcd_flop_map {vcd scope} {
  upvar 1 block block
  set prefix [split $scope /]
  set depth [llength $prefix]
  set stack {}
  set map {}
  set input [open $vcd r]
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$scope} {
        lappend stack [lindex $words 2]
      }
      {$upscope} {
        set stack [lrange $stack 0 end-1]
      }
      {$var} {
        if {[lrange $stack 0 [expr {$depth - 1}]] ne $prefix} {
          continue
        }
        set width [lindex $words 2]
        set id [lindex $words 3]
        set path [lrange $stack $depth end]
        # A scope that is itself a cell of the netlist, the clock gate's cell inside the icg wrapper: its
        # output gets the simulated gated clock, where propagation would take the enable as independent of clk
        set cell [$block findInst [string map {[ \\[ ] \\]} [join $path .]]]
        if {[llength $path] && $cell ne "NULL"} {
          set iterm [$cell findITerm [lindex $words 4]]
          if {$width == 1 && $iterm ne "NULL" && [$iterm isOutputSignal]} {
            dict lappend map $id [list 0 1 [$cell getName]/[lindex $words 4]]
          }
          continue
        }
        set names [list [join [concat $path [list [lindex $words 4]]] .]]
        # Synthesis names a register that drives a port of a unit below the top after the top's net
        if {[llength $path] == 1} {
          lappend names [lindex $words 4]
        }
        set msb 0
        set lsb 0
        regexp {^\[(\d+):(\d+)\]$} [lindex $words 5] -> msb lsb
        # A register wider in the netlist than in the RTL was reshaped by synthesis (an array merged
        # into wider words): its bit names do not follow the RTL, so it stays unannotated
        set above [expr {max($msb, $lsb) + 1}]
        if {$width > 1 && [$block findInst [string map {[ \\[ ] \\]} [lindex $names 0]\[$above\]_reg]] ne "NULL"} {
          continue
        }
        for {set position 0} {$position < $width} {incr position} {
          set inst NULL
          foreach name $names {
            if {$width == 1} {
              set flop ${name}_reg
            } else {
              set bit [expr {$msb >= $lsb ? $msb - $position : $msb + $position}]
              set flop ${name}\[$bit\]_reg
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $flop]]
            if {$inst ne "NULL" && ![info exists taken($inst)]} {
              break
            }
            set inst NULL
          }
          if {$inst eq "NULL"} {
            continue
          }
          set taken($inst) 1
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              dict lappend map $id [list $position $width [$inst getName]/[[$iterm getMTerm] getName]]
            }
          }
        }
      }
      {$timescale} {
        # Transitions per clk period below take VCD times and the SDC's period both in ps
        if {[lindex $words 1] ne "1ps"} {
          error "VCD time unit [lindex $words 1], expected 1ps"
        }
      }
      {$enddefinitions} {
        break
      }
    }
  }
  close $input
  return $map
}

# Transitions and high time of every mapped bit over the VCD's span
proc vcd_flop_activity {vcd map} {
  set first -1
  set time 0
  set input [open $vcd r]
  while {[gets $input line] >= 0} {
    if {$line eq {$enddefinitions $end}} {
      break
    }
  }
  while {[gets $input line] >= 0} {
    set head [string index $line 0]
    if {$head eq "#"} {
      set time [string range $line 1 end]
      if {$first < 0} {
        set first $time
      }
      continue
    }
    if {$head eq "b"} {
      set space [string first " " $line]
      set id [string range $line [expr {$space + 1}] end]
      set value [string range $line 1 [expr {$space - 1}]]
    } elseif {$head in {0 1 x z}} {
      set id [string range $line 1 end]
      set value $head
    } else {
      continue
    }
    if {![dict exists $map $id]} {
      continue
    }
    foreach entry [dict get $map $id] {
      lassign $entry position width pin
      # VCD drops leading zeros of a vector; a short value is extended with 0 (or its x)
      set missing [expr {$width - [string length $value]}]
      if {$position < $missing} {
        set bit [expr {[string index $value 0] in {x z} ? "x" : "0"}]
      } else {
        set bit [string index $value [expr {$position - $missing}]]
      }
      if {[info exists previous($pin)]} {
        if {$previous($pin) eq "1"} {
          set high($pin) [expr {$high($pin) + $time - $since($pin)}]
        }
        if {$bit ne $previous($pin)} {
          set count($pin) [expr {$count($pin) + ($bit in {x z} || $previous($pin) in {x z} ? 0.5 : 1.0)}]
        }
      } else {
        set count($pin) 0.0
        set high($pin) 0
      }
      set previous($pin) $bit
      set since($pin) $time
    }
  }
  close $input
  set span [expr {$time - $first}]
  set result {}
  foreach pin [array names previous] {
    if {$previous($pin) eq "1"} {
      set high($pin) [expr {$high($pin) + $time - $since($pin)}]
    }
    lappend result $pin $count($pin) [expr {double($high($pin)) / $span}]
  }
  return [list $span $result]
}

# VCD time unit (ps from Verilator) and clk period (ps in the SDC) give transitions per clk period
set period [get_property [get_clocks clk] period]
set summary [open $out/summary.txt a]
foreach scope $scopes {
  set name [lindex [split $scope /] end]
  read_vcd -scope $scope $vcd
  if {[info exists ::env(POWER_PORT_SCOPE)]} {
    read_vcd -scope $::env(POWER_PORT_SCOPE) $vcd
  }
  set map [vcd_flop_map $vcd $scope]
  lassign [vcd_flop_activity $vcd $map] span activities
  set flops 0
  set gates 0
  foreach {pin transitions duty} $activities {
    # QN carries the inverse of the RTL register: same transitions, complementary duty
    if {[string match */QN $pin]} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins [get_pins $pin] -activity [expr {$transitions * $period / $span}] -clock [get_clocks clk] -duty $duty
    if {[string match *_reg/* $pin]} {
      incr flops
    } else {
      incr gates
    }
  }
  puts "$name: [dict size $map] VCD signals, $flops flop outputs and $gates clock-gate outputs annotated over [expr {$span / 1000.0}] ns"
  report_activity_annotation > $out/$name.annotation.rpt
  report_power -digits 4 > $out/$name.power.rpt
  report_power -digits 6 -format json > $out/$name.power.json
  puts $summary [join [list $name $odb $parasitics $clocks $bank_view $flops $gates [expr {$span / 1000.0}]] \t]
}
close $summary
