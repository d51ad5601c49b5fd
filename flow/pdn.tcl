# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signals, so they are as dense as their pairs allow. M8 at half the M7
# pitch keeps each M7 run to the next M8 strap of its net under 5.4 um, and an M8 pair of
# each net reaches the north edge. M9 at the M7 pitch puts a pair of pins beside every M7
# pair, so that M8 carries the current only a short way.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 0.5

# M6 and M8 both run east to west, so M7 joins them. Wider cut pitches than the
# defaults keep the V6 and V8 cuts at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Payload macros
# Each macro draws 2 mW through eleven M4 pins a net. On a grid with only M5 over the macros,
# the drop at the worst macro was spread over every level from M4 to M8, so the macro grid
# brings its own straps on each level. M5 at 0.96 um crosses each M4 pin six times a net, M6
# at half the core pitch gives each M5 strap six cuts to M6, and M7 at half the core pitch
# leaves each M6 run under 3 um. Over the macros pdngen leaves out the core's M6 and M7, and
# the macro grid's M7 joins the core's M8.
define_pdn_grid -name payload -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
  -halo {2.0 1.0 2.0 2.0}
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.7
add_pdn_stripe -grid payload -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid payload -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid payload -layers {M7 M8}
