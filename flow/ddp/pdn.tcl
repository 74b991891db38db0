# ddp power grid

source [file dirname [info script]]/setup.tcl
load_stage scan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the whole die
# The M7 straps become the macro's supply pins, which the chip joins on M8
# and M9. They are cut at the die edges, since the grid's own extent would
# take them 9 nm past the north and south edges. M5 straps take the rails
# up to M6 between the macros, at half the kit's usual pitch, because the
# thin M1 and M2 rails alone dropped 2.5% at large buffers midway between
# straps 5.4 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# The default via arrays put V6 cuts 34 nm apart against the deck's 45 nm,
# so the cuts of these 32 nm vias are set 80 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the tiles' M5 straps to M6
# The macro grids leave M6 to M7 to the core grid. Vias of their own there
# fell 8 nm from the core grid's at every crossing, and the router's check
# counted 30,000 V6 spacing faults.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells ddp_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M6}

# Join the SRAMs' M4 pins through M5 straps
# The grid's halo is half the rows' 1 um, so that the core's M5 straps reach
# the first rail above and below each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check every supply pin
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "pdn: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
