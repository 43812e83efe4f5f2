# Power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails on M1 and M2, straps on M5 and M6, top grid on M8 and M9.
# The M5 and M6 pitch holds the rail and strap drop under 1 mV at 4 uA/um2; the top
# grid pitch holds the straps between its feeds to a few mV, within the 2% budget.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0

# Space the top straps 1 um apart, as their length asks, and the cuts as the deck
# asks: V6 at 78 nm and V8 at 114 nm. M6 reaches M9 where no M8 strap lies between,
# through two columns of cuts. Full arrays left an M7 pad across each M9 strap every
# 5.4 um, and the vertical clock trunks dropped to M5 at every pad; one column
# raised the estimated drop from 3.6% to 5.0%.
# On the 288 nm straps the V6 cuts are 288 nm bars, which the generator sets 34 nm
# apart across the strap. The deck wants 45 nm between V6 cuts, so the columns are
# set 340 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across their M4 supply stripes, up to the M8 straps
set macro_names [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}

# Set the M5 straps 1.35 um apart to make up for the short via stacks below. At
# 2.7 um sign-off read 1.12% of drop at the calibration table, at 1.35 um 0.70%.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}

# Limit the stacks from M5 to M8 to eight rows of cuts. A full column under the
# 1.6 um M8 strap leaves M6 landing pads 1.5 um tall, beyond M6's width limit of
# 640 nm, and puts the end V7 cuts on the ends of their M7 pads, with no enclosure.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
