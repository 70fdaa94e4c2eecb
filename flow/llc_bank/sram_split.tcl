# SRAM inputs shared by two or more SRAMs (each quarter's write data goes to both ways' SRAMs)
# get a buffer of their own at the foot of each SRAM's pin-access gap. Without it the global
# router joined the two SRAMs' pins, which lie at one height on either side of an SRAM, by a
# wire across that SRAM, where there is no horizontal track (2,709 gcells over on M2 in run 2),
# and the detailed router left 465 M4 shorts at those pins (runs/llc_bank_route.rst).
# Pins within sram_split_skip um of an SRAM's south edge (address, write enable, chip enable,
# next to the band) stay as they are: their nets reach the pins from the band directly.
# The buffers are dont_touch, so that setup repair's buffer removal does not join the nets again.
proc sram_split_shared_inputs {cell skip} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set macros {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend macros [[$iterm getInst] getName]
      }
    }
    if {[llength [lsort -unique $macros]] >= 2} {
      lappend nets $net
    }
  }

  set count 0
  set slots [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set pin_y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
      set south [ord::dbu_to_microns [$box yMin]]
      if {$pin_y - $south < $skip} continue
      # The gap foot: under the gap's middle, in the band's top rows; the detailed placer
      # legalizes the cells around it
      set name [$inst getName]
      set k [expr {[dict exists $slots $name] ? [dict get $slots $name] : 0}]
      dict set slots $name [expr {$k + 1}]
      set x [expr {[ord::dbu_to_microns [$box xMin]] - $bank::pin_gap / 2.0 + (($k % 16) - 7.5) * 0.5}]
      set y [expr {$south - $bank::macro_halo - 0.5 - ($k / 16) * 0.27}]
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name sram_in_buf_ -net_name sram_in_net_
      incr count
    }
  }
  # Supply pins first: global_connect skips dont_touch cells
  global_connect
  # insert_buffer appends a number to each name
  set buffers [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] sram_in_buf_*]
  foreach name $buffers {
    set_dont_touch [get_cells $name]
  }
  utl::info FLW 220 "SRAM inputs shared by SRAMs: [llength $nets] nets, $count pins given a buffer of their own"
}
