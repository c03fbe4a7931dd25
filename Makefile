FLOW_HOME ?= /opt/orfs/flow

# speed grade: empty for release 1.0 (pse at 1.0667 GHz), 8800 for pse_8800 at 1.1 GHz, which has
# its own constraints, flow settings, sign-off configurations and build folder
GRADE ?=
ifeq ($(GRADE),)
LEVEL = pse
FLOW_CONFIG = flow/config.mk
else ifeq ($(GRADE),8800)
LEVEL = pse_8800
FLOW_CONFIG = flow/pse_8800.mk
else
$(error GRADE is 8800 or empty, not $(GRADE))
endif
WORK = build/$(LEVEL)

# eight threads pinned so that runs repeat exactly. DONT_USE_CELLS goes on the command line
# because the platform overwrites it, and DFFHQx4 has no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(WORK) \
  NUM_CORES=8 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: synth floorplan place cts route final outline clean-flow

synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

outline: floorplan
	openroad -exit -python flow/scripts/outline.py $(WORK)/results/asap7/pse/$(or $(FLOW_VARIANT),base)/2_1_floorplan.odb

clean-flow:
	$(ORFS) clean_all

# any other ORFS target, for example orfs-clean_floorplan or orfs-gui_place
orfs-%:
	$(ORFS) $*

# model, bench and sign-off
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
# for example --record after a change that moves the figures
SIGNOFF_FLAGS ?=
RESULTS = $(WORK)/results/asap7/pse/base
REPORTS = $(WORK)/reports/asap7/pse/base
# the project's checks find the grade's database, settings and logs through these
CHECK_PATHS = --results $(RESULTS) --config $(FLOW_CONFIG)

# checks before the clock tree, on the placed database unless CHECK_STAGE names another
CHECK_STAGE ?= 3_place
CHECK_ODB = $(RESULTS)/$(CHECK_STAGE).odb
CHECK_FLOW = $(if $(filter 3_3_place_gp,$(CHECK_STAGE)),global-place,place)

.PHONY: model vectors function global-place early check-floorplan check-floorplan-faults ci ci-checks signoff

model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) tb/gen_vectors.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)_function

# one job for the flow even under make -j, since some of its rules make two files each and
# would run twice
global-place:
	$(ORFS) -j1 3_3_place_gp

early: $(CHECK_FLOW)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB) --out build/signoff/early

check-floorplan: $(CHECK_FLOW)
	openroad -exit -python scripts/check_floorplan.py --odb $(CHECK_ODB) --config $(FLOW_CONFIG)

check-floorplan-faults: $(CHECK_FLOW)
	openroad -exit -python tests/checks/floorplan_faults.py --odb $(CHECK_ODB) --config $(FLOW_CONFIG)

# CI stops the flow after global placement, where scan_stitch.tcl has stitched the chains,
# and runs the checks four at a time
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target CHECK_STAGE=3_3_place_gp ci-checks

ci-checks: model function xcheck xcheck-fault early check-floorplan check-floorplan-faults scan-shift-placed

# the whole sign-off of the base, ECO 1 and ECO 1 plus 2 in turn, each followed by the project's
# own checks on its final database; every step runs and the target fails if any of them failed
.PHONY: signoff-base
signoff:
	status=0; \
	for revision in base eco1 eco2; do \
	  $(MAKE) --no-print-directory signoff-$$revision || status=1; \
	done; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) || status=1; \
	openroad -threads 4 -exit -python scripts/check_targets.py --stage 6_final $(CHECK_PATHS) \
	  --grt-log $(WORK)/logs/asap7/pse/base/5_1_grt.log || status=1; \
	$(PYTHON) scripts/scan_shift.py --stage 6_final --odb $(RESULTS)/6_final.odb \
	  --chains $(RESULTS)/scan_chains.json --work build/scan/$(LEVEL) || status=1; \
	$(PYTHON) scripts/xcheck.py || status=1; \
	$(MAKE) --no-print-directory sram-clocks || status=1; \
	exit $$status

# layout picture of a stage's database: make picture STAGE=3_place
STAGE ?= 3_place
picture:
	mkdir -p build/picture
	echo "read_db $(RESULTS)/$(STAGE).odb; write_def build/picture/$(LEVEL)_$(STAGE).def" | openroad -exit -no_init
	$(PYTHON_EXE) flow/scripts/layout_picture.py build/picture/$(LEVEL)_$(STAGE).def build/picture/$(LEVEL)_$(STAGE).png $(RESULTS)/scan_chains.json

# global-route usage per gcell from the stage's guides
congestion-picture:
	mkdir -p build/picture
	echo "read_db $(RESULTS)/5_1_grt.odb; write_def build/picture/$(LEVEL)_5_1_grt.def" | openroad -exit -no_init
	$(PYTHON_EXE) flow/scripts/congestion_picture.py $(RESULTS)/route.guide build/picture/$(LEVEL)_5_1_grt.def build/picture/$(LEVEL)_5_1_grt_congestion.png

# four-state check in icarus, and its fault run on a patched copy of the RTL
.PHONY: xcheck xcheck-fault congestion-picture

xcheck:
	$(PYTHON) scripts/xcheck.py

xcheck-fault:
	$(PYTHON) scripts/xcheck.py --fault

# scan shift through every chain of a stage's netlist: make scan-shift STAGE=6_final
.PHONY: scan-shift scan-shift-faults scan-shift-placed
scan-shift:
	$(PYTHON) scripts/scan_shift.py --stage $(STAGE) --odb $(RESULTS)/$(STAGE).odb --chains $(RESULTS)/scan_chains.json \
	  --work build/scan/$(LEVEL)

scan-shift-faults:
	$(PYTHON) tests/checks/scan_faults.py --stage $(STAGE)

scan-shift-placed: $(CHECK_FLOW)
	$(PYTHON) scripts/scan_shift.py --stage $(CHECK_STAGE) --odb $(CHECK_ODB) --chains $(RESULTS)/scan_chains.json \
	  --work build/scan/$(LEVEL)

# project targets on a stage's database: make targets STAGE=6_final
# STAGE defaults to 3_place above for pictures, so these take 6_final unless STAGE is given
TARGETS_STAGE = $(if $(filter command line environment,$(origin STAGE)),$(STAGE),6_final)

.PHONY: targets targets-faults

targets:
	openroad -threads 4 -exit -python scripts/check_targets.py --stage $(TARGETS_STAGE) $(CHECK_PATHS) \
	  --grt-log $(WORK)/logs/asap7/pse/base/5_1_grt.log

targets-faults:
	openroad -threads 4 -exit -python tests/checks/targets_faults.py --stage $(TARGETS_STAGE)

# SRAM clock pins against their register mean and the window of their own paths, a session per
# corner: make sram-clocks (STAGE=6_final by default)
.PHONY: sram-clocks

sram-clocks:
	mkdir -p $(REPORTS)
	status=0; for corner in slow typical fast; do \
	  openroad -threads 4 -exit -python scripts/sram_clocks.py --stage $(TARGETS_STAGE) --corner $$corner $(CHECK_PATHS) \
	    --out $(REPORTS)/$(TARGETS_STAGE)_sram_clocks_$$corner.rpt || status=1; \
	done; exit $$status

# register latency, tree levels and the worst paths' common point and CRPR, a session per corner:
# make clock-tree (STAGE=6_final by default), and its fault run on damaged inputs
.PHONY: clock-tree clock-tree-faults

clock-tree:
	status=0; for corner in slow fast; do \
	  openroad -threads 4 -exit -python scripts/clock_tree.py --stage $(TARGETS_STAGE) --corner $$corner $(CHECK_PATHS) || status=1; \
	done; exit $$status

clock-tree-faults:
	openroad -threads 4 -exit -python tests/checks/clock_tree_faults.py --stage $(TARGETS_STAGE)

# hand-off views of a revision from its final database: make views REVISION=eco1
# (base, eco1 or eco2). Each view kind and corner has a session of its own, because a session
# with several corners loaded gives the fast view the slow clock-to-output.
REVISION ?= base
VIEWS_DIR = $(CURDIR)/build/views/$(if $(GRADE),$(LEVEL)/)$(REVISION)
VIEWS_DATABASE = $(CURDIR)/$(WORK)/results/asap7/pse/$(REVISION)/6_final.odb
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_RUN = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
  LOG_DIR=$(VIEWS_DIR)/logs VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE) \
  VIEWS_CORNERS='$(VIEWS_CORNERS)' $(if $(GRADE),VIEWS_SDC_FUNC=$(CURDIR)/constraints/$(LEVEL)_func.sdc)

.PHONY: views views-database views-gds views-abstract views-netlist views-pins views-parasitics \
  $(addprefix views-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))

views: views-gds views-abstract views-netlist views-pins views-parasitics \
  $(addprefix views-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))

# A missing database stops the views rather than start the flow, which takes hours and a
# detailed route.
views-database:
	@test -f $(VIEWS_DATABASE) || { echo "no final database at $(VIEWS_DATABASE): make final, eco1 or eco2 first"; exit 1; }

views-gds: views-database
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_DATABASE:.odb=.gds) $(VIEWS_DIR)/pse.gds

views-abstract: views-database
	$(VIEWS_RUN) VIEWS_KIND=abstract RUN_LOG_NAME_STEM=abstract

views-netlist: views-database
	$(VIEWS_RUN) VIEWS_KIND=netlist RUN_LOG_NAME_STEM=netlist

views-pins: views-database
	mkdir -p $(VIEWS_DIR)
	openroad -exit -no_splash -python flow/scripts/pin_order.py $(VIEWS_DATABASE) $(VIEWS_DIR)/pse_pins.csv

# one extraction, written once per corner
views-parasitics: views-database
	$(VIEWS_RUN) VIEWS_KIND=parasitics RUN_LOG_NAME_STEM=parasitics

$(addprefix views-,$(VIEWS_CORNERS)): views-%: views-parasitics
	$(VIEWS_RUN) VIEWS_KIND=timing VIEWS_CORNER=$* RUN_LOG_NAME_STEM=timing_$*

$(addprefix views-sdc-,$(VIEWS_MODES)): views-sdc-%: views-parasitics
	$(VIEWS_RUN) VIEWS_KIND=constraints VIEWS_MODE=$* RUN_LOG_NAME_STEM=constraints_$*

# timing ECO on the routed database, written as 6_1_fill of the eco variant and finished there
# by the flow's own report and GDS steps: make timing-eco
# It reads the final report's SPEF, which has sign-off's extraction rules, for both corners,
# or sign-off's own with ECO_SPEF_DIR=build/signoff/pse/parasitics. Its detailed route sweeps
# the whole block, about as long as the first route.
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK)/results/asap7/pse/$(ECO_VARIANT)
ECO_INPUT_ODB ?= $(RESULTS)/6_final.odb
ECO_INPUT_SDC ?= $(RESULTS)/6_final.sdc
ECO_SPEF ?= $(RESULTS)/6_final.spef
ECO_SPEF_DIR ?=
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5

.PHONY: timing-eco
timing-eco:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_timing_eco \
	  ECO_INPUT_ODB=$(abspath $(ECO_INPUT_ODB)) ECO_INPUT_SDC=$(abspath $(ECO_INPUT_SDC)) \
	  ECO_SPEF=$(if $(ECO_SPEF_DIR),,$(abspath $(ECO_SPEF))) \
	  ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR))) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(dir $(ECO_INPUT_ODB))scan_chains.json $(dir $(ECO_INPUT_ODB))1_2_yosys.v $(ECO_RESULTS)/
	ls -l $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds

# wiring repairs on the routed database, written as 6_1_fill of the eco variant and finished
# by the flow's own report and GDS steps: make reroute-eco
# ECO_REROUTE_NETS lists nets whose wires are destroyed and routed again. ECO_VIA_MOVES takes
# a net, the x and y of one of its via stacks and the new x (um) for each via moved by hand.
# The read data net below reaches its length page pin 48 nm above the corner of the suffix
# packer's buffer, where the via on the nearest M5 track is 2 nm short of the wide-metal spacing.
ECO_REROUTE_NETS ?=
ECO_VIA_MOVES ?= u_channel0.u_back.u_length_page.g_bank[1].u_ram.read_data[0] 234.732 243.276 234.748

.PHONY: reroute-eco
reroute-eco:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/reroute_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_reroute_eco \
	  ECO_INPUT_ODB=$(abspath $(ECO_INPUT_ODB)) ECO_INPUT_SDC=$(abspath $(ECO_INPUT_SDC)) \
	  ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)' ECO_VIA_MOVES='$(ECO_VIA_MOVES)'
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	ls -l $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds

# copies of the checkout with the ECO patches applied in order: make eco1-tree, make eco2-tree
# (ECO_TREE_DIR moves them out of build/)
ECO_HOME = $(if $(GRADE),$(WORK),build)
ECO_TREE_DIR ?= $(ECO_HOME)

# a grade's tree takes the grade's design file as its own
.PHONY: eco1-tree eco2-tree
eco1-tree eco2-tree: eco%-tree:
	$(PYTHON) scripts/eco_tree.py $* --out $(ECO_TREE_DIR)/eco$*/src
	$(if $(GRADE),cp $(ECO_TREE_DIR)/eco$*/src/design_$(GRADE).json $(ECO_TREE_DIR)/eco$*/src/design.json)

# functional ECOs on the routed database: make eco1, and make eco2 on top of it
# Each ECO synthesizes its patched copy of the checkout (make eco1-tree), copies the cones of
# the changed registers from that netlist into the database it starts from, and is finished by
# the flow's report and GDS steps. ecoN-patch stops after global routing and ecoN-route does
# the detailed routing, antenna repair and fill.
VARIANTS = $(WORK)/results/asap7/pse
VARIANT_REPORTS = $(WORK)/reports/asap7/pse
ECO_ORFS = $(ORFS) NUM_CORES=4
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach flavour,R L SL,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(addsuffix .lef,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64))
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))

# The ECOs change the prefix-to-mask path that the base keeps room on, and route through the
# incremental global route of their own stage, so those two targets are the base's alone.
ECO_TARGETS = outline,slvt,port_clock,eco_room,m7_tracks,pins,routing_layers

# leaves for new flops: empty for the fewest registers within 20 um (release 1.0 and the grade,
# whose patch stage needed 21 delay cells with it and 30 with the register rule in run r18),
# register to leave out the leaves that clock only clock-gate clones
# (make signoff-eco2 ECO_LEAF_CHOICE=register)
ECO_LEAF_CHOICE ?=

# The grade runs the ECO stages from its patched copy of the hook scripts (flow/pse_8800), written
# when its flow configuration is read; release 1.0 runs flow/scripts as before.
ECO_SCRIPTS = $(CURDIR)/$(if $(GRADE),build/pse_8800/flow_scripts,flow/scripts)

# ECO name, the variant it starts from
define functional_eco
.PHONY: $(1) $(1)-synth $(1)-patch $(1)-route $(1)-design $(1)-scan-shift $(1)-xcheck signoff-$(1)

$(1)-synth: $(1)-tree
	$$(ECO_ORFS) DESIGN_CONFIG=$$(abspath $$(ECO_TREE_DIR))/$(1)/src/$$(FLOW_CONFIG) FLOW_VARIANT=$(1) synth

$(1)-patch: $(1)-synth $(VARIANTS)/$(2)/6_final.odb
	mkdir -p $(VARIANT_REPORTS)/$(1)
	$$(PYTHON) flow/scripts/eco_cones.py cones --base $(VARIANTS)/$(2)/1_2_yosys.v \
	  --start $(VARIANTS)/$(2)/6_final.v --new $(VARIANTS)/$(1)/1_2_yosys.v --lef $$(ECO_LEFS) \
	  --liberty $$(ECO_LIBERTY) --prefix $(1) \
	  --patch $(VARIANTS)/$(1)/6_0_eco_patch.tcl --report $(VARIANT_REPORTS)/$(1)/6_0_eco_cones.rpt
	$$(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(ECO_SCRIPTS)/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_patch ECO_INPUT_ODB=$$(CURDIR)/$(VARIANTS)/$(2)/6_final.odb \
	  ECO_INPUT_SDC=$$(CURDIR)/$(VARIANTS)/$(2)/6_final.sdc ECO_PATCH=$$(CURDIR)/$(VARIANTS)/$(1)/6_0_eco_patch.tcl \
	  ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_LEAF_CHOICE=$$(ECO_LEAF_CHOICE)
	$$(PYTHON) flow/scripts/eco_cones.py chains --chains $(VARIANTS)/$(2)/scan_chains.json \
	  --edits $(VARIANTS)/$(1)/6_0_eco_chains.txt --out $(VARIANTS)/$(1)/scan_chains.json

$(1)-route:
	$$(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(ECO_SCRIPTS)/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route ECO_PREFIX=$(1) ECO_INPUT_SDC=$$(CURDIR)/$(VARIANTS)/$(2)/6_final.sdc
	$$(ECO_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	ls -l $(VARIANTS)/$(1)/6_final.odb $(VARIANTS)/$(1)/6_final.v $(VARIANTS)/$(1)/6_final.gds

$(1): $(1)-patch
	$$(MAKE) --no-print-directory $(1)-route

$(VARIANTS)/$(1)/6_final.odb:
	$$(MAKE) --no-print-directory $(1)

$(1)-scan-shift:
	$$(PYTHON) scripts/scan_shift.py --stage 6_final --odb $(VARIANTS)/$(1)/6_final.odb \
	  --chains $(VARIANTS)/$(1)/scan_chains.json --work build/scan/$(LEVEL)_$(1)

# the four-state check runs on the patched RTL
$(1)-xcheck:
	$$(PYTHON) $$(ECO_TREE_DIR)/$(1)/src/scripts/xcheck.py --out $$(CURDIR)/build/xcheck/$(LEVEL)_$(1)

$(1)-design: $(1)-tree
	$$(PYTHON) flow/scripts/eco_cones.py design --tree $$(ECO_TREE_DIR)/$(1)/src --out $$(ECO_HOME)/$(1)/design.json

signoff-$(1): $(VARIANTS)/$(1)/6_final.odb $(1)-design
	status=0; \
	signoff run signoff/$$(LEVEL)_$(1).toml $$(SIGNOFF_FLAGS) --out build/signoff/$$(LEVEL)_$(1) || status=1; \
	openroad -threads 4 -exit -python scripts/check_targets.py --stage 6_final --results $(VARIANTS)/$(1) --config $$(FLOW_CONFIG) \
	  --floorplan $(RESULTS)/2_1_floorplan.odb --only $$(ECO_TARGETS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-scan-shift || status=1; \
	$$(MAKE) --no-print-directory $(1)-xcheck || status=1; \
	exit $$$$status
endef

$(VARIANTS)/base/6_final.odb:
	$(MAKE) --no-print-directory final

$(eval $(call functional_eco,eco1,base))
$(eval $(call functional_eco,eco2,eco1))
