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

# South band M6
# The feed points of the south band carry about 2.4 times the array's mean current, for the link-table
# macros and the stack table, so the rows below the arena get a second set of M6 straps halfway between the
# first. The set stops at y = 61.6 um, below the arena's lowest banks, because signals that cross the arena
# have only M6 over the macros.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.712 -pitch 10.0 -offset 5.5 -starts_with POWER \
  -number_of_straps 6

# Thin M5 straps carry the rails up to M6. A via stack from M2 straight to M7 would pass the M6 straps of
# the other net, and the generator then leaves whole rails unconnected.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0

# V6 cuts stand 78 nm apart in both directions, the least pitch that keeps the 45 nm V6 spacing of sign-off's
# deck. Where two 0.544 um straps cross, at every feed point, that gives 49 square cuts instead of 14. Where a
# 0.288 um strap takes part, the generator still uses the kit's bar cuts, one column of them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid, with M5 straps from the macro's M4 rails up to M6
set link_master fakeram7_128x64
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams && $master ne $link_master} {
    lappend srams $master
  }
}
# The SRAM grid's halo stays inside the rows' halo, so the first rail beside a macro still meets the
# core straps.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Link-table grid
# A link-table macro draws 23 uA/um2, about 2.4 times an arena bank, so its M5 straps come at half the
# pitch, in a grid of its own. It adds no M6, because a macro grid's M6 cuts the core straps over the macro.
define_pdn_grid -name link -macro -cells $link_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid link -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid link -layers {M4 M5}
add_pdn_connect -grid link -layers {M5 M6}
