source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps that are the block's supply pins
# the M2 rail runs on past every rail via, which the V1 corner spacing rule asks for
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $m9_strap width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset

# M8 lies midway between M6 straps, so that the stacks from M5 up to M8 never land on an M6 strap of the other net,
# and is twice as dense over the SRAM band, which draws about twice the current density of the logic above it
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set band_height [expr {double($band_top - [$core yMin]) / $dbu}]
lassign $m6_strap m6_width m6_pitch m6_offset
set m8_offset [expr {$m6_offset + $m6_pitch / 4}]
lassign $m8_sram_strap width pitch
set band_sets [expr {int(($band_height - $m8_offset) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $m8_offset -number_of_straps $band_sets
set m8_offset [expr {$m8_offset + $band_sets * $pitch}]
lassign $m8_strap width pitch
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $m8_offset

# vias; the stacks through M6 and M7 keep the cut pitches that the rule deck asks for
# M5 goes straight up to M8: through the narrow M6 straps alone the SRAM band dropped about 5%
# five rows of cuts keep the M6 pad of each stack within the 640 nm width limit of M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins are reached by M5 straps over them, which also go up to M8
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
lassign $m5_strap width pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen

# every supply pin on its net, every part of the grid joined
check_supply_pins pdn
check_power_grid -net VDD -error_file $build/2_pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/2_pdn_vss.rpt

write_def $build/2_pdn.def
