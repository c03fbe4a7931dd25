# speed grade pse_8800: release 1.0's settings with core_clk at 909.09 ps and cfg_clk at 1,818.18 ps
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The grade runs release 1.0's hook scripts from a copy with its own patches (flow/pse_8800),
# so that release 1.0's files keep giving its databases.
export PSE_FLOW := $(shell mkdir -p $(PSE_ROOT)/build/pse_8800 && $(PSE_ROOT)/flow/pse_8800/scripts.sh)
ifeq ($(PSE_FLOW),)
$(error the speed grade's patched scripts could not be written)
endif

# synthesis
export SDC_FILE = $(PSE_ROOT)/constraints/pse_8800_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909.09

# clock tree
# Release 1.0's LVT tree stays: with SLVT buffers (run r16) the routed setup was 12 ps less and
# hold at FF 13 ps worse than with it (run r17).
# Repair aims 10 ps past zero at the tree and global route, since release 1.0 lost 1.6 ps of
# setup from the tree's estimate to sign-off and the grade starts 28 ps shorter.
export SETUP_SLACK_MARGIN = 10

# routing: hold delay cells on the extracted layout
# The trim sessions list the hold endpoints that their threshold swaps leave under their goal,
# and the routing stage puts delay cells ahead of each (flow/pse_8800/slew_split.patch): run r18's
# wire from scan_in[2]'s buffer to its chain's first flop read 57.4 ps at global route and 27.2 ps
# extracted, and missed hold at FF by 12.8 ps. A BUFx2 RVT hold buffer of run r17 gave 14.2 ps at FF, here
# counted as 10, and each is allowed 30 ps of the endpoint's setup at SS.
export PSE_HOLD_DELAY_CELL = BUFx2_ASAP7_75t_R
export PSE_HOLD_DELAY_PS = 10
export PSE_HOLD_DELAY_SETUP_PS = 30

# functional ECOs: the start's drivers that carry new loads
# ECO 1 plus 2 of run r19 hung two reset NOR2s on the core reset register's own output, an SDFHx1
# QN, through 5.2 fF of new wire, and one more load on each of two buffers behind it; the reset's
# path to a heap read clock gate arrived 58.4 ps later on the flow's extraction and missed setup
# at SS by 12.2 ps, while the stage timed only the endpoints of its own nets. The grade's ECO
# stage (flow/pse_8800/eco_isolate.patch) reads the setup slack at every driver of the start
# before and after the edits, and gives a driver's new loads to an isolation buffer where they
# cost it more than 2 ps and leave it less than 60 ps. The stage's placement estimates read
# that reset path at 34.0 ps on ECO 1, about 12 ps below what the extraction gives (-12.2 + 58.4),
# and the start's worst path 34 ps below sign-off (-6.5 against +27.4 ps), so 60 ps keeps a
# driver clear of zero after about twice the widest gap seen.
export PSE_ECO_ISOLATE_LOSS_PS = 2
export PSE_ECO_ISOLATE_ROOM_PS = 60
