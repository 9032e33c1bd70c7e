# Flow recipe, read by the project's Makefile and by the flow's configuration
# 1.0 is the released flow: diodes after global routing at a 30% ratio margin, and a slew and capacitance round
# on the routed database. 1.1 repairs slew, capacitance and hold ahead of detailed routing and keeps diodes to
# the nets that need them (runs/recovery.rst). 1.1 is the default: its ECO rounds also move late port registers
# to earlier leaves and repair hold after routing, which on copies of its first whole run's database (S10) closed
# the port window and shift hold that S10 missed, and each round reroutes only what it changed. PAE_FLOW=1.0
# builds release 1.0's flow.
PAE_FLOW ?= 1.1
export PAE_FLOW
