# llc_slice power grid: rails, straps to M7, mesh on M8/M9, banks joined on M5-M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE

# rails in the spine, the channels and the edge rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps stop at the banks, whose own M5 carries their supply.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 crosses every bank's M5 supply straps; M7 joins M6 to the mesh. M7 at a 5.4 um pitch for
# each rail: at 10.8 um the slice's drop at the bank pins was 2.07% with the mesh below (VDD).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# The mesh carries no signal: straps of 1.6 um at a 5.2 um pitch for each rail, fed from the
# bumps. At a 10 um pitch the drop at the bank pins was 3.48% (VDD) and 3.89% (VSS), most of it
# spreading from each bump's point along its strap (signoff's ir on the routed top, 14a79fa).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays above M6 break the deck's cut spacing. At a 78 nm pitch V6
# and V7 cuts stand 46 nm apart (the deck wants 45), at 114 nm V8 cuts 74 nm (57).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the banks, M6 straps of their own at half the pitch: each bank's 37 mA enters through
# its M5 straps, and the doubled M6 and its vias to M7 took the drop at the bank pins from 2.30%
# to 1.79% (VDD) with the denser M7 and mesh above.
define_pdn_grid -macro -cells llc_bank -name bank -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.863
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# IR feed points
# One feed point per rail every 50 um on the M9 straps (bumps at 50 um for each
# rail), VSS offset by half a pitch both ways, for signoff's [power] sources.
proc strap_centres { net layer } {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest { value candidates } {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set toml [open $build_dir/power_sources.toml w]
puts $toml "# llc_slice IR feed points on M9, one per rail every 50 um (x, y in um), from the floorplan run"
puts $toml "\[power\]"
foreach net {VDD VSS} start {25.0 50.0} {
  set straps [strap_centres $net M9]
  set points {}
  for {set x $start} {$x < $die_width} {set x [expr {$x + 50.0}]} {
    for {set y $start} {$y < $die_height} {set y [expr {$y + 50.0}]} {
      lappend points [format {["M9", %.3f, %.3f]} [nearest $x $straps] $y]
    }
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
  puts "IR feed points: [llength $points] on $net"
}
close $toml
