# MODES
# The 800 MHz block's period and port budgets in ps, as the constraints read them (flow/settings.mk)
[[mode]]
name = "func"
sdc = ["constraints/pvf_func.sdc"]
vars = { CORE_PERIOD_PS = "1250", TRACK_BUDGET_PS = "810", VERTEX_BUDGET_PS = "560" }

[[mode]]
name = "shift"
sdc = ["constraints/pvf_shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }
