# Power grid of valencia_pfa

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The parent's feed points lie on a 30 um array for each rail, VSS at 3 um from the core's corner and VDD
# 15 um further in both directions. M7 straps repeat every 6 um and M6 straps every 10 um for each net, so
# every feed point lands on a crossing of its own net, and the straps through the feed points are the
# widest that the kit allows. M6 at 6 um took 16.5% of its tracks, and the signals that cross the arena
# over the macros, which have only M6, then lost about 60 ps of setup. The wide straps must come first, because the generator drops a later strap that
# overlaps one already drawn.
define_pdn_grid -name core -voltage_domains CORE -pins {M7} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 30.0 -offset 3.0 -nets VSS
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 30.0 -offset 18.0 -nets VDD
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 30.0 -offset 3.0 -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 30.0 -offset 18.0 -nets VDD

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.712 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 3.0

# Thin M5 straps carry the rails up to M6. A via stack from M2 straight to M7 would pass the M6 straps of
# the other net, and the generator then leaves whole rails unconnected.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0

# Vias between M6 and M7 need a wider cut pitch than the generator's default, or V6 spacing (45 nm) fails
# at sign-off. Where two wide straps cross, the generator uses square cuts, and the 0.34 um pitch across
# the straps leaves two columns of them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid, with M5 straps from the macro's M4 rails up to M6
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
# The SRAM grid's halo stays inside the rows' halo, so the first rail beside a macro still meets the
# core straps.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
