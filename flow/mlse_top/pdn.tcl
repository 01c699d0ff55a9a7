# ============================================================================
# pdn.tcl: power grid of mlse_top, M1 to M9
# ============================================================================

source flow/mlse_top/setup.tcl

open_database pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M1 and M2 rails and M5 and M6 straps serve the spine and the channels.
# M7 straps cross the whole core, and the M8 and M9 mesh lies under the
# bumps. VSS bumps stand 25 um off the VDD bumps in x and y, so the west
# end of the spine is fed 35 um further through the mesh on VSS than on
# VDD (18.2 against 12.9 mV in run 09). The mesh is therefore as dense as
# the deck allows: 1.8 um straps (2 um at most) 1.2 um apart, a 6 um pitch
# that puts two or three straps of each net under every 16 um pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 2.0

# pdngen's default via arrays on V6 and V8 break the deck's cut spacing,
# so those layers get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -------------------------------------------------------------- macro grids
# The fakeregfile supply pins are M4 bars across the macro. The core M5
# straps cross an 8.36 um macro once for each net, which left 3.2% of drop
# at the macros, so each macro gets M5 straps of its own at a 1.8 um pitch,
# joined to the core M6 straps above. The tile supply pins are its M6
# straps, reached by the core M7 straps.
define_pdn_grid -name regfiles -macro -voltage_domains CORE -cells $regfile_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name tiles -macro -voltage_domains CORE -cells mlse_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# -------------------------------------------------------------------- check
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/pdn.odb
