# Power intent of pichincha_fec, broken on purpose for the power intent selftest:
# the isolation strategy names switched_reset, not clamp_enable
# expect: isolation: clamp enable
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_SWITCHED -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain PD_TOP -elements {.} -supply {primary SS_ALWAYS_ON}
create_power_domain PD_SW -elements {u_tile4 u_tile5 u_tile6 u_tile7} -supply {primary SS_SWITCHED}

# VDD_SW is switched in the package, so the die has no power switch
add_power_state SS_ALWAYS_ON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SWITCHED \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_TOP \
  -state FULL {-logic_expr {SS_ALWAYS_ON == ON && SS_SWITCHED == ON}} \
  -state LOWPOWER {-logic_expr {SS_ALWAYS_ON == ON && SS_SWITCHED == OFF}}

# One voltage on both rails
set_level_shifter LS_NONE -domain PD_SW -applies_to both -no_shift

# Isolation. The clamps are instantiated in the RTL: fec_clamp instances
# u_clamp_tile4 to u_clamp_tile7 in the top, AND gates in always-on rows,
# enabled by u_power_control/clamp_enable. This strategy describes them, and
# no isolation cell is to be inserted for it.
set_isolation ISO_SW_OUTPUTS -domain PD_SW \
  -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON \
  -clamp_value 0 \
  -isolation_signal u_power_control/switched_reset \
  -isolation_sense high \
  -location parent

# Inputs of the switched tiles need no isolation: their driver is always on
set_isolation ISO_SW_INPUTS -domain PD_SW -applies_to inputs -no_isolation
