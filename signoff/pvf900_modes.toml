# MODES
# The 900 MHz grade's period and port budgets in ps, as the constraints read them (flow/pvf900.mk)
[[mode]]
name = "func"
sdc = ["constraints/pvf_func.sdc"]
vars = { CORE_PERIOD_PS = "1111", TRACK_BUDGET_PS = "722", VERTEX_BUDGET_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/pvf_shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }
