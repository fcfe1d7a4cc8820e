# The modes and the setup goal of the 800 MHz level, which its base shares.

# MODES
# The functional constraints take the level's periods and port budgets
# from their table by LSQ_LEVEL.

[[mode]]
name = "func"
sdc = ["constraints/ancona_lsq_func.sdc"]
vars = { LSQ_LEVEL = "ancona_lsq" }

[[mode]]
name = "shift"
sdc = ["constraints/ancona_lsq_shift.sdc"]

# SETUP GOAL
# The setup margin that run 07 had before hold repair gave part of it away.

[[goal]]
figure = "setup_slack_ns"
min = 0.060
