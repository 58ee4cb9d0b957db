# ============================================================================
# Makefile   physical flow of the stk block
# ============================================================================

NETLIST      ?= build/synth/stk.v
SDC          ?= constraints/stk_func.sdc
FLOW_SDC     ?= constraints/stk_flow.sdc
SHIFT_SDC    ?= constraints/stk_shift.sdc
DERATE       ?= constraints/derate.tcl
ROTATORS     ?= 1
PLACE_TIMING_DRIVEN ?= 1
PLACE_REPAIR ?= 1
CTS_REPAIR   ?= 1
GRT_REPAIR   ?= 1
ECO_REPAIR   ?= 1

BUILD_DIR    := build/flow
STAMP_DIR    := $(BUILD_DIR)/stamps
LOG_DIR      := $(BUILD_DIR)/logs
REPORT_DIR   := $(BUILD_DIR)/reports
SRAM_LIB_DIR := $(BUILD_DIR)/lib
SRAM_MASTER  := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib

QT_QPA_PLATFORM ?= offscreen

export NETLIST SDC DERATE SRAM_LIB_DIR STAMP_DIR LOG_DIR REPORT_DIR QT_QPA_PLATFORM

STAGE        := scripts/run_stage
OPENROAD     := openroad -no_init -exit
SETTINGS     := flow/load.tcl flow/config/stk.tcl

.PHONY: all synth lib outline macros pins taps pdn floorplan global scan place cts shift trunks grt-repair grt route antenna spef eco eco-spef fix fix-spef fix2 fix2-spef fix3 fix3-spef shift-fix antenna2 final report gds views update-views signoff own-checks check-scan-shift check-reset-x check-clock-tree check-sram-slew check-detours check-routing-layers check-final-floorplan check-context check-own-bad ci ci-flow ci-bench bench-rotators bench-rotators-bad check-model check-floorplan clean

all: gds report views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	$(STAGE) synth build/synth/stk.v flow/synth.tcl $(sort $(wildcard rtl/*.v)) -- \
	    env OUT_DIR=build/synth ROTATORS=$(ROTATORS) yosys -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

# The 0.04 ns max_transition on the SRAM inputs stops repair_design, so the
# copies hold those pins to 0.15 ns, the limit that the design keeps for them.
# Each corner gets its own library name.
#
# The SRAM LEF states no antenna gate area, so the router would leave its
# input nets unprotected. The copy gives every input pin 0.06 um2.
SRAM_LEF     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_MASTER).lef

lib:
	$(STAGE) lib $(SRAM_LIB_DIR)/$(SRAM_MASTER).lef $(SRAM_LIB) $(SRAM_LEF) -- \
	    sh -c 'for corner in slow fast; do \
	        sed -e "s/max_transition *: *0.04 *;/max_transition : 0.15 ;/" \
	            -e "1s/library *( *\([A-Za-z0-9_]*\) *)/library (\1_$$corner)/" \
	            $(SRAM_LIB) > $(SRAM_LIB_DIR)/$(SRAM_MASTER)_$$corner.lib; done; \
	        sed -e "/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;" \
	            $(SRAM_LEF) > $(SRAM_LIB_DIR)/$(SRAM_MASTER).lef'

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: pdn

floorplan_db  := $(BUILD_DIR)/1_1_floorplan.odb
macros_db     := $(BUILD_DIR)/1_2_macros.odb
pins_db       := $(BUILD_DIR)/1_3_pins.odb
taps_db       := $(BUILD_DIR)/2_1_taps.odb
pdn_db        := $(BUILD_DIR)/2_2_pdn.odb
global_db     := $(BUILD_DIR)/3_1_global.odb
scan_db       := $(BUILD_DIR)/3_2_scan.odb
place_db      := $(BUILD_DIR)/3_place.odb
cts_db        := $(BUILD_DIR)/4_cts.odb
grt_db        := $(BUILD_DIR)/5_1_grt.odb
route_db      := $(BUILD_DIR)/5_2_route.odb
eco_db        := $(BUILD_DIR)/5_3_eco.odb
final_db      := $(BUILD_DIR)/final.odb
final_gds     := $(BUILD_DIR)/final.gds

outline: lib $(if $(filter build/synth/stk.v,$(NETLIST)),synth)
	$(STAGE) 1_1_floorplan $(floorplan_db) flow/floorplan.tcl $(SETTINGS) $(NETLIST) $(SDC) $(SRAM_LIB_DIR)/$(SRAM_MASTER).lef -- \
	    env OUT_DB=$(floorplan_db) $(OPENROAD) flow/floorplan.tcl

macros: outline
	$(STAGE) 1_2_macros $(macros_db) flow/macros.tcl $(SETTINGS) $(floorplan_db) -- \
	    env IN_DB=$(floorplan_db) OUT_DB=$(macros_db) $(OPENROAD) flow/macros.tcl

pins: macros
	$(STAGE) 1_3_pins $(pins_db) flow/pins.tcl $(SETTINGS) $(macros_db) -- \
	    env IN_DB=$(macros_db) OUT_DB=$(pins_db) $(OPENROAD) flow/pins.tcl

taps: pins
	$(STAGE) 2_1_taps $(taps_db) flow/taps.tcl $(SETTINGS) $(pins_db) -- \
	    env IN_DB=$(pins_db) OUT_DB=$(taps_db) $(OPENROAD) flow/taps.tcl

pdn: taps
	$(STAGE) 2_2_pdn $(pdn_db) flow/pdn.tcl $(SETTINGS) $(taps_db) -- \
	    env IN_DB=$(taps_db) OUT_DB=$(pdn_db) $(OPENROAD) flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global: pdn
	$(STAGE) 3_1_global $(global_db) flow/global_place.tcl $(SETTINGS) $(SDC) $(DERATE) $(pdn_db) -- \
	    env IN_DB=$(pdn_db) OUT_DB=$(global_db) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/global_place.tcl

scan: global
	$(STAGE) 3_2_scan $(scan_db) flow/scan.tcl flow/channels.tcl $(SETTINGS) $(global_db) -- \
	    env IN_DB=$(global_db) OUT_DB=$(scan_db) $(OPENROAD) flow/scan.tcl

place: scan
	$(STAGE) 3_place $(place_db) flow/place.tcl flow/channels.tcl flow/fanout.tcl $(SETTINGS) $(SDC) $(DERATE) $(scan_db) -- \
	    env IN_DB=$(scan_db) OUT_DB=$(place_db) PLACE_REPAIR=$(PLACE_REPAIR) $(OPENROAD) flow/place.tcl

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------

cts: place
	$(STAGE) 4_cts $(cts_db) flow/cts.tcl flow/clock_tree.tcl flow/channels.tcl flow/report.tcl $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(place_db) -- \
	    env SDC=$(FLOW_SDC) IN_DB=$(place_db) OUT_DB=$(cts_db) CTS_REPAIR=$(CTS_REPAIR) $(OPENROAD) flow/cts.tcl

# Hold and removal in shift mode, repaired after the trees in a session of
# their own (shift_hold.tcl)
shift_db      := $(BUILD_DIR)/4_shift.odb

shift: cts
	$(STAGE) 4_shift $(shift_db) flow/shift_hold.tcl flow/channels.tcl $(SETTINGS) $(SHIFT_SDC) $(DERATE) $(cts_db) -- \
	    env SHIFT_SDC=$(SHIFT_SDC) IN_DB=$(cts_db) OUT_DB=$(shift_db) $(OPENROAD) flow/shift_hold.tcl

# Clock trunks routed alone, before any signal net, and kept from then on
trunks_db     := $(BUILD_DIR)/5_0_trunks.odb

# The trunks route in groups, one session a group, in rounds of at most
# three (route_trunks.tcl, driven by scripts/trunk_route). A session that
# exits 3 wants the script run again, and its state file says what for: the
# next group, or the trunks that a group left in a violation with another
# trunk, from the database that it wrote, or a new round from the tree
# stage's database with diodes at the gate pins that it left over the
# antenna ratio. Exit 0 ends the stage and any other status fails it.
#
# A layout of the block outlasts the machine's working day, and a trunk
# round took about 6,500 s in run r35. A stopped stage therefore goes on
# from its state file and group database when make runs it again with the
# same stage hash, and starts afresh after any change of its inputs.

# At most three rounds of every group and of the sessions that draw trunks
# again, in one call of make
TRUNK_SESSIONS ?= 80

trunks: shift
	$(STAGE) 5_0_trunks $(trunks_db) flow/route_trunks.tcl flow/trunk_wires.tcl scripts/trunk_route $(SETTINGS) $(shift_db) -- \
	    scripts/trunk_route $(shift_db) $(trunks_db) $(TRUNK_SESSIONS) $(OPENROAD)

# Global routing in two sessions: repair on the routed estimate, then the
# final routing of the repaired placement (global_route.tcl)
grt_repair_db := $(BUILD_DIR)/5_1_repair.odb

grt-repair: trunks
	$(STAGE) 5_1_repair $(grt_repair_db) flow/global_route.tcl flow/grid.tcl flow/channels.tcl $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(trunks_db) -- \
	    env SDC=$(FLOW_SDC) IN_DB=$(trunks_db) OUT_DB=$(grt_repair_db) GRT_PHASE=repair GRT_REPAIR=$(GRT_REPAIR) $(OPENROAD) flow/global_route.tcl

grt: grt-repair
	$(STAGE) 5_1_grt $(grt_db) flow/global_route.tcl flow/grid.tcl flow/channels.tcl flow/report.tcl flow/trunk_wires.tcl $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(grt_repair_db) -- \
	    env SDC=$(FLOW_SDC) IN_DB=$(grt_repair_db) OUT_DB=$(grt_db) GRT_PHASE=route GRT_REPAIR=$(GRT_REPAIR) $(OPENROAD) flow/global_route.tcl

route: grt
	$(STAGE) 5_2_route $(route_db) flow/detail_route.tcl flow/trunk_wires.tcl $(SETTINGS) $(grt_db) -- \
	    env IN_DB=$(grt_db) OUT_DB=$(route_db) $(OPENROAD) flow/detail_route.tcl

antenna_db    := $(BUILD_DIR)/5_2_antenna.odb

# Up to ANTENNA_ROUNDS rounds of diodes, each routed in sessions of its own
# (scripts/antenna_route)
ANTENNA_ROUNDS ?= 3
ANTENNA_DEPS  := flow/antenna.tcl flow/trunk_wires.tcl flow/eco_route.tcl scripts/antenna_route scripts/fix_route

antenna: route
	$(STAGE) 5_2_antenna $(antenna_db) $(ANTENNA_DEPS) $(SETTINGS) $(route_db) -- \
	    scripts/antenna_route 5_2_antenna $(route_db) $(antenna_db) $(REPORT_DIR) $(ANTENNA_ROUNDS) $(OPENROAD)

# The ECO stage repairs what the extracted timing of the routed database still
# misses, and passes the database on unchanged when nothing does, or when
# ECO_REPAIR is 0.
route_spef    := $(BUILD_DIR)/5_2_route_slow.spef
route_spef_fast := $(BUILD_DIR)/5_2_route_fast.spef
final_spef    := $(BUILD_DIR)/6_final_slow.spef
final_spef_fast := $(BUILD_DIR)/6_final_fast.spef
RCX_DIR       := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX       := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_MIN       := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# One extraction for each corner, each in a session of its own
define extract_corners
	sh -c 'env IN_DB=$(1) EXT_RULES=$(RCX_MAX) OUT_SPEF=$(2) $(OPENROAD) flow/extract.tcl && \
	       env IN_DB=$(1) EXT_RULES=$(RCX_MIN) OUT_SPEF=$(3) $(OPENROAD) flow/extract.tcl'
endef

spef: antenna
	$(STAGE) 5_2_spef $(route_spef) flow/extract.tcl $(SETTINGS) $(antenna_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(antenna_db),$(route_spef),$(route_spef_fast))

# The repair runs in one session (eco.tcl). When it changes anything, it
# writes eco_placed_db, and detailed routing follows in sessions of their own
# (eco_route.tcl), each started from that database; an attempt that stops on
# a pin without an access point exits with 3 and names its net for the next.
eco_placed_db := $(BUILD_DIR)/5_3_eco_placed.odb
eco_reroute   := $(BUILD_DIR)/5_3_eco_reroute.txt

# A repair session that stops on a net whose global route it cannot read
# (RSZ-0074) names it in eco_skip and exits 4; the next session keeps that
# net and its cells out of the repair (eco.tcl). The fix stage does the same
# (fix.tcl), with a file of its own for each round.
eco_skip      := $(BUILD_DIR)/5_3_eco_skip.txt
ECO_REPAIR_SESSIONS ?= 8

eco: spef
	$(STAGE) 5_3_eco $(eco_db) flow/eco.tcl flow/eco_route.tcl flow/trunk_wires.tcl flow/grid.tcl $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(antenna_db) $(route_spef) $(route_spef_fast) -- \
	    sh -c 'rm -f $(eco_db) $(eco_placed_db) $(eco_reroute) $(eco_skip) $(REPORT_DIR)/5_3_eco_drc.rpt && \
	        session=1; \
	        while true; do \
	            env SDC=$(FLOW_SDC) IN_DB=$(antenna_db) IN_SPEF=$(route_spef) IN_SPEF_FAST=$(route_spef_fast) SKIP_FILE=$(eco_skip) \
	                OUT_DB=$(eco_db) PLACED_DB=$(eco_placed_db) ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/eco.tcl; \
	            status=$$?; \
	            [ $$status -eq 0 ] && break; \
	            [ $$status -eq 4 ] && [ $$session -lt $(ECO_REPAIR_SESSIONS) ] || exit 1; \
	            session=$$((session + 1)); \
	        done; \
	        attempt=1; \
	        while [ ! -f $(eco_db) ]; do \
	            env IN_DB=$(eco_placed_db) OUT_DB=$(eco_db) REROUTE_FILE=$(eco_reroute) ATTEMPT=$$attempt \
	                $(OPENROAD) flow/eco_route.tcl; \
	            status=$$?; \
	            if [ $$status -eq 0 ]; then test -f $(eco_db); exit $$?; fi; \
	            [ $$status -eq 3 ] || exit 1; \
	            attempt=$$((attempt + 1)); \
	        done'

# The fix stage reads the extraction of the ECO's database, mends electrical
# limits, antennas and the nets that the ECO's router left in a violation
# (fix.tcl), and routes them in sessions of their own as the ECO does, in up
# to FIX_ROUTE_ROUNDS routing rounds (scripts/fix_route). The router's report
# of the ECO names those nets; when the ECO changed nothing, detailed
# routing's report does. The stage runs a second time (5_5_fix) on the
# extraction of the first round's database, with the first round's router
# report.
FIX_ROUTE_ROUNDS ?= 2
eco_spef      := $(BUILD_DIR)/5_3_eco_slow.spef
eco_spef_fast := $(BUILD_DIR)/5_3_eco_fast.spef
fix_db        := $(BUILD_DIR)/5_4_fix.odb
fix_placed_db := $(BUILD_DIR)/5_4_fix_placed.odb
fix_reroute   := $(BUILD_DIR)/5_4_fix_reroute.txt
fix_reports   := $(REPORT_DIR)/5_4_fix
fix_spef      := $(BUILD_DIR)/5_4_fix_slow.spef
fix_spef_fast := $(BUILD_DIR)/5_4_fix_fast.spef
fix2_db       := $(BUILD_DIR)/5_5_fix.odb
fix2_placed_db := $(BUILD_DIR)/5_5_fix_placed.odb
fix2_reroute  := $(BUILD_DIR)/5_5_fix_reroute.txt
fix2_reports  := $(REPORT_DIR)/5_5_fix

eco-spef: eco
	$(STAGE) 5_3_spef $(eco_spef) flow/extract.tcl $(SETTINGS) $(eco_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(eco_db),$(eco_spef),$(eco_spef_fast))

fix: eco-spef
	$(STAGE) 5_4_fix $(fix_db) flow/fix.tcl flow/grid.tcl flow/eco_route.tcl flow/trunk_wires.tcl scripts/fix_route $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(eco_db) $(eco_spef) $(eco_spef_fast) $(REPORT_DIR)/5_3_eco_drc.rpt $(REPORT_DIR)/5_2_route_drc.rpt -- \
	    sh -c 'rm -f $(fix_db) $(fix_placed_db) $(fix_reroute) && rm -rf $(fix_reports) && mkdir -p $(fix_reports) && \
	        drc=$(REPORT_DIR)/5_3_eco_drc.rpt; [ -f $$drc ] || drc=$(REPORT_DIR)/5_2_route_drc.rpt; \
	        rm -f $(BUILD_DIR)/5_4_fix_skip.txt; session=1; \
	        while true; do \
	            env SDC=$(FLOW_SDC) IN_DB=$(eco_db) IN_SPEF=$(eco_spef) IN_SPEF_FAST=$(eco_spef_fast) IN_DRC=$$drc \
	                FIX_TAG=5_4_fix FIX_PREFIX=fix SKIP_FILE=$(BUILD_DIR)/5_4_fix_skip.txt \
	                REPORT_DIR=$(fix_reports) OUT_DB=$(fix_db) PLACED_DB=$(fix_placed_db) $(OPENROAD) flow/fix.tcl; \
	            status=$$?; \
	            [ $$status -eq 0 ] && break; \
	            [ $$status -eq 4 ] && [ $$session -lt $(ECO_REPAIR_SESSIONS) ] || exit 1; \
	            session=$$((session + 1)); \
	        done; \
	        [ -f $(fix_db) ] || scripts/fix_route 5_4_fix $(fix_placed_db) $(fix_db) $(fix_reroute) $(fix_reports) $(FIX_ROUTE_ROUNDS) $(OPENROAD)'

fix-spef: fix
	$(STAGE) 5_4_spef $(fix_spef) flow/extract.tcl $(SETTINGS) $(fix_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(fix_db),$(fix_spef),$(fix_spef_fast))

fix2: fix-spef
	$(STAGE) 5_5_fix $(fix2_db) flow/fix.tcl flow/grid.tcl flow/eco_route.tcl flow/trunk_wires.tcl scripts/fix_route $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(fix_db) $(fix_spef) $(fix_spef_fast) $(fix_reports)/5_4_fix_drc.rpt -- \
	    sh -c 'rm -f $(fix2_db) $(fix2_placed_db) $(fix2_reroute) && rm -rf $(fix2_reports) && mkdir -p $(fix2_reports) && \
	        rm -f $(BUILD_DIR)/5_5_fix_skip.txt; session=1; \
	        while true; do \
	            env SDC=$(FLOW_SDC) IN_DB=$(fix_db) IN_SPEF=$(fix_spef) IN_SPEF_FAST=$(fix_spef_fast) IN_DRC=$(fix_reports)/5_4_fix_drc.rpt \
	                FIX_TAG=5_5_fix FIX_PREFIX=fix2 SKIP_FILE=$(BUILD_DIR)/5_5_fix_skip.txt \
	                REPORT_DIR=$(fix2_reports) OUT_DB=$(fix2_db) PLACED_DB=$(fix2_placed_db) $(OPENROAD) flow/fix.tcl; \
	            status=$$?; \
	            [ $$status -eq 0 ] && break; \
	            [ $$status -eq 4 ] && [ $$session -lt $(ECO_REPAIR_SESSIONS) ] || exit 1; \
	            session=$$((session + 1)); \
	        done; \
	        [ -f $(fix2_db) ] || scripts/fix_route 5_5_fix $(fix2_placed_db) $(fix2_db) $(fix2_reroute) $(fix2_reports) $(FIX_ROUTE_ROUNDS) $(OPENROAD)'

# A third round (5_6_fix) on the extraction of the second's database: run
# r20's second round read setup +0.058 ns in its repair and -0.047 ns on the
# final extraction, on one path of u_join_cap's first multiply stage, which
# the reroute of the changed nets had slowed.
fix2_spef      := $(BUILD_DIR)/5_5_fix_slow.spef
fix2_spef_fast := $(BUILD_DIR)/5_5_fix_fast.spef
fix3_db        := $(BUILD_DIR)/5_6_fix.odb
fix3_placed_db := $(BUILD_DIR)/5_6_fix_placed.odb
fix3_reroute   := $(BUILD_DIR)/5_6_fix_reroute.txt
fix3_reports   := $(REPORT_DIR)/5_6_fix

fix2-spef: fix2
	$(STAGE) 5_5_spef $(fix2_spef) flow/extract.tcl $(SETTINGS) $(fix2_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(fix2_db),$(fix2_spef),$(fix2_spef_fast))

fix3: fix2-spef
	$(STAGE) 5_6_fix $(fix3_db) flow/fix.tcl flow/grid.tcl flow/eco_route.tcl flow/trunk_wires.tcl scripts/fix_route $(SETTINGS) $(SDC) $(FLOW_SDC) $(DERATE) $(fix2_db) $(fix2_spef) $(fix2_spef_fast) $(fix2_reports)/5_5_fix_drc.rpt -- \
	    sh -c 'rm -f $(fix3_db) $(fix3_placed_db) $(fix3_reroute) && rm -rf $(fix3_reports) && mkdir -p $(fix3_reports) && \
	        rm -f $(BUILD_DIR)/5_6_fix_skip.txt; session=1; \
	        while true; do \
	            env SDC=$(FLOW_SDC) IN_DB=$(fix2_db) IN_SPEF=$(fix2_spef) IN_SPEF_FAST=$(fix2_spef_fast) IN_DRC=$(fix2_reports)/5_5_fix_drc.rpt \
	                FIX_TAG=5_6_fix FIX_PREFIX=fix3 SKIP_FILE=$(BUILD_DIR)/5_6_fix_skip.txt \
	                REPORT_DIR=$(fix3_reports) OUT_DB=$(fix3_db) PLACED_DB=$(fix3_placed_db) $(OPENROAD) flow/fix.tcl; \
	            status=$$?; \
	            [ $$status -eq 0 ] && break; \
	            [ $$status -eq 4 ] && [ $$session -lt $(ECO_REPAIR_SESSIONS) ] || exit 1; \
	            session=$$((session + 1)); \
	        done; \
	        [ -f $(fix3_db) ] || scripts/fix_route 5_6_fix $(fix3_placed_db) $(fix3_db) $(fix3_reroute) $(fix3_reports) $(FIX_ROUTE_ROUNDS) $(OPENROAD)'

# Shift mode hold on the extraction of the last fix round (shift_fix.tcl),
# since every fix round times the flow's constraints alone. Its new cells'
# nets are routed as in the fix rounds.
fix3_spef      := $(BUILD_DIR)/5_6_fix_slow.spef
fix3_spef_fast := $(BUILD_DIR)/5_6_fix_fast.spef
shift_fix_db        := $(BUILD_DIR)/5_6_shift.odb
shift_fix_placed_db := $(BUILD_DIR)/5_6_shift_placed.odb
shift_fix_reroute   := $(BUILD_DIR)/5_6_shift_reroute.txt
shift_fix_reports   := $(REPORT_DIR)/5_6_shift

fix3-spef: fix3
	$(STAGE) 5_6_spef $(fix3_spef) flow/extract.tcl $(SETTINGS) $(fix3_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(fix3_db),$(fix3_spef),$(fix3_spef_fast))

shift-fix: fix3-spef
	$(STAGE) 5_6_shift $(shift_fix_db) flow/shift_fix.tcl flow/grid.tcl flow/eco_route.tcl flow/trunk_wires.tcl scripts/fix_route $(SETTINGS) $(SHIFT_SDC) $(DERATE) $(fix3_db) $(fix3_spef) $(fix3_spef_fast) -- \
	    sh -c 'rm -f $(shift_fix_db) $(shift_fix_placed_db) $(shift_fix_reroute) && rm -rf $(shift_fix_reports) && mkdir -p $(shift_fix_reports) && \
	        env SHIFT_SDC=$(SHIFT_SDC) IN_DB=$(fix3_db) IN_SPEF=$(fix3_spef) IN_SPEF_FAST=$(fix3_spef_fast) \
	            REPORT_DIR=$(shift_fix_reports) OUT_DB=$(shift_fix_db) PLACED_DB=$(shift_fix_placed_db) $(OPENROAD) flow/shift_fix.tcl && \
	        { [ -f $(shift_fix_db) ] || scripts/fix_route 5_6_shift $(shift_fix_placed_db) $(shift_fix_db) $(shift_fix_reroute) $(shift_fix_reports) $(FIX_ROUTE_ROUNDS) $(OPENROAD); }'

# Antenna diodes on the last fix round's routed wires (antenna.tcl, as after
# detailed routing): no stage before it checks the wires that the last fix
# round's router draws, and sign-off r30s read 6 nets over the ratio on run
# r30's final database, which ended with that round.
antenna2_db   := $(BUILD_DIR)/5_7_antenna.odb

antenna2: shift-fix
	$(STAGE) 5_7_antenna $(antenna2_db) $(ANTENNA_DEPS) $(SETTINGS) $(shift_fix_db) -- \
	    scripts/antenna_route 5_7_antenna $(shift_fix_db) $(antenna2_db) $(REPORT_DIR) $(ANTENNA_ROUNDS) $(OPENROAD)

final: antenna2
	$(STAGE) 6_final $(final_db) flow/finish.tcl $(SETTINGS) $(antenna2_db) -- \
	    env IN_DB=$(antenna2_db) OUT_DB=$(final_db) $(OPENROAD) flow/finish.tcl

# Timing of the final database, from its own extraction at each corner
report: final
	$(STAGE) 6_spef $(final_spef) flow/extract.tcl $(SETTINGS) $(final_db) $(RCX_MAX) $(RCX_MIN) -- \
	    $(call extract_corners,$(final_db),$(final_spef),$(final_spef_fast))
	$(STAGE) 6_report $(REPORT_DIR)/6_final_summary.rpt flow/final_report.tcl flow/report.tcl $(SETTINGS) $(SDC) $(DERATE) $(final_db) $(final_spef) $(final_spef_fast) -- \
	    env IN_DB=$(final_db) IN_SPEF=$(final_spef) IN_SPEF_FAST=$(final_spef_fast) $(OPENROAD) flow/final_report.tcl

# Hand-off views in build/flow/views, from the final database: a Liberty
# timing model for late and for early paths at each corner, each corner in a
# session of its own (views.tcl), the abstract LEF and the netlist with and
# without supply pins (in the slow corner's session), and the constraints of
# each mode written out resolved (views_sdc.tcl). The typical corner gets an
# extraction of its own with the kit's nominal rules. update-views copies
# the views that are committed into views/.
VIEW_DIR     := $(BUILD_DIR)/views
final_spef_typ := $(BUILD_DIR)/6_final_typ.spef
RCX_NOM      := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
COMMITTED_VIEWS := stk.lef stk_func.sdc stk_shift.sdc \
                $(foreach corner,$(VIEW_CORNERS),stk_$(corner).lib stk_$(corner)_early.lib)
VIEW_ENV     := IN_DB=$(final_db) VIEW_DIR=$(VIEW_DIR) SRAM_TYP_LIB=$(SRAM_LIB)
SPEF_ENV     := IN_SPEF=$(final_spef) IN_SPEF_TYP=$(final_spef_typ) IN_SPEF_FAST=$(final_spef_fast)

views: report gds
	$(STAGE) 6_spef_typ $(final_spef_typ) flow/extract.tcl $(SETTINGS) $(final_db) $(RCX_NOM) -- \
	    env IN_DB=$(final_db) EXT_RULES=$(RCX_NOM) OUT_SPEF=$(final_spef_typ) $(OPENROAD) flow/extract.tcl
	$(STAGE) 6_views $(VIEW_DIR)/stk.lef flow/views.tcl flow/views_sdc.tcl flow/view_edits.tcl flow/config/stk.tcl $(SDC) $(SHIFT_SDC) $(DERATE) $(final_db) $(final_spef) $(final_spef_typ) $(final_spef_fast) $(SRAM_LIB) -- \
	    sh -c 'rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR) && \
	        env $(VIEW_ENV) SDC=$(SDC) VIEW_CORNER=slow IN_SPEF=$(final_spef) $(OPENROAD) flow/views.tcl && \
	        env $(VIEW_ENV) SDC=$(SDC) VIEW_CORNER=typ IN_SPEF=$(final_spef_typ) $(OPENROAD) flow/views.tcl && \
	        env $(VIEW_ENV) SDC=$(SDC) VIEW_CORNER=fast IN_SPEF=$(final_spef_fast) $(OPENROAD) flow/views.tcl && \
	        env $(VIEW_ENV) $(SPEF_ENV) SDC=$(SDC) VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl && \
	        env $(VIEW_ENV) $(SPEF_ENV) SDC=$(SHIFT_SDC) VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl && \
	        cd $(VIEW_DIR) && test -s stk_pg.v && for file in $(COMMITTED_VIEWS); do test -s $$file || exit 1; done'

update-views: views
	mkdir -p views && cd $(VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/

# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is generated there. The streaming script exits 0 without writing anything
# when one of its variables is missing, so the GDS is tested afterwards.
CELL_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds

gds: final
	$(STAGE) 6_gds $(final_gds) $(final_db) $(CELL_GDS) $(SRAM_GDS) -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	            --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	            --output $(BUILD_DIR)/klayout.lyt \
	            --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	                $(SRAM_LIB_DIR)/$(SRAM_MASTER).lef \
	            --reference-dir $(BUILD_DIR) && \
	        klayout -zz -rd design_name=stk -rd in_def=$(BUILD_DIR)/final.def \
	            -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd layer_map= \
	            -rd out_file=$(final_gds) -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	            -r $(FLOW_HOME)/util/def2stream.py && \
	        test -s $(final_gds)'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check
# compares the run's main figures with.
SIGNOFF_FLAGS ?=

# The own checks run beside the sign-off run, which takes over an hour and
# uses one core for most of it; their log follows the sign-off verdict.
signoff: gds report views
	mkdir -p build/checks; \
	( $(MAKE) -k --no-print-directory own-checks > build/checks/own-checks.log 2>&1; \
	  echo $$? > build/checks/own-checks.status ) & \
	signoff run signoff/stk.toml $(SIGNOFF_FLAGS) --out build/signoff/stk; \
	status=$$?; \
	wait; \
	cat build/checks/own-checks.log; \
	own=$$(cat build/checks/own-checks.status); \
	echo "signoff: sign-off status $$status, own checks status $$own"; \
	test $$status -eq 0 -a $$own -eq 0

# ----------------------------------------------------------------------------
# Own checks of the laid-out design
# ----------------------------------------------------------------------------

CHECK_DB     ?= $(final_db)

check-scan-shift:
	python3 scripts/check_scan_shift.py $(CHECK_DB) --work build/own_sim/scan_shift

check-reset-x:
	python3 scripts/check_reset_x.py $(CHECK_DB) --work build/own_sim/reset_x

# Each own check must fail on a bad input made from the good one.
check-own-bad:
	! python3 scripts/check_scan_shift.py $(CHECK_DB) --mutate cut   --work build/own_sim/bad_cut
	! python3 scripts/check_scan_shift.py $(CHECK_DB) --mutate swap  --work build/own_sim/bad_swap
	! python3 scripts/check_scan_shift.py $(CHECK_DB) --mutate clock --work build/own_sim/bad_clock
	! python3 scripts/check_scan_shift.py --netlist tests/cases/scan_stage1_end.v --work build/own_sim/bad_stage1
	! python3 scripts/check_reset_x.py $(CHECK_DB) --mutate --work build/own_sim/bad_reset
	mkdir -p build/own_sim && env IN_DB=$(CHECK_DB) OUT_DB=build/own_sim/bad_sce.odb $(OPENROAD) tests/cases/bad_sce.tcl
	! env CHECK_DB=build/own_sim/bad_sce.odb CHECK_SETTINGS=flow/config/stk.tcl $(OPENROAD) scripts/check_floorplan.tcl
	mkdir -p build/own_sim/bad_context && env $(CONTEXT_ENV) CHECK_STEP=flat CHECK_CORNER=slow CHECK_SPEF=$(final_spef) \
	    CHECK_RESULTS=build/own_sim/bad_context $(OPENROAD) scripts/check_context.tcl
	env $(CONTEXT_ENV) CHECK_STEP=parent CHECK_CORNER=slow CHECK_RESULTS=build/own_sim/bad_context $(OPENROAD) scripts/check_context.tcl
	env IN_VIEWS=$(CHECK_VIEWS) OUT_VIEWS=build/own_sim/bad_views $(OPENROAD) tests/cases/bad_model_arc.tcl
	! env $(CONTEXT_ENV) CHECK_VIEWS=build/own_sim/bad_views CHECK_STEP=parent CHECK_CORNER=slow \
	    CHECK_RESULTS=build/own_sim/bad_context $(OPENROAD) scripts/check_context.tcl
	! env IN_DB=$(CHECK_DB) $(OPENROAD) tests/cases/bad_trunk_wire.tcl > build/own_sim/bad_trunk_wire.log 2>&1
	grep -q FLW-0070 build/own_sim/bad_trunk_wire.log
	env IN_DB=$(CHECK_DB) $(OPENROAD) tests/cases/bad_trunk_spacing.tcl > build/own_sim/bad_trunk_spacing.log 2>&1
	grep -q "^bad_trunk_spacing: 1 pairs" build/own_sim/bad_trunk_spacing.log
	env IN_DB=$(CHECK_DB) $(OPENROAD) tests/cases/bad_trunk_notch.tcl > build/own_sim/bad_trunk_notch.log 2>&1
	grep -q "^bad_trunk_notch: notch before 0, after 1" build/own_sim/bad_trunk_notch.log
	grep -q "^bad_trunk_notch: filled 1, after the fill 0" build/own_sim/bad_trunk_notch.log
	env IN_DB=$(CHECK_DB) OUT_DB=build/own_sim/bad_detour.odb $(OPENROAD) tests/cases/bad_detour.tcl
	! env CHECK_DB=build/own_sim/bad_detour.odb $(OPENROAD) scripts/report_detours.tcl
	python3 tests/cases/bad_sram_slew.py $(final_spef) build/own_sim/bad_sram_slew.spef
	! env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=flow/config/stk.tcl CHECK_SDC=constraints/stk_func.sdc \
	    CHECK_SPEF=build/own_sim/bad_sram_slew.spef CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_REPORT=build/own_sim/bad_sram_slew.rpt $(OPENROAD) scripts/check_sram_slew.tcl > build/own_sim/bad_sram_slew.log 2>&1
	grep -Eq "^check_sram_slew func slow: 176 pins, .*, [1-9][0-9]* over 0.15 ns: FAIL" build/own_sim/bad_sram_slew.log

# Clock slew, insertion delay and skew, one session a mode and corner, on
# the flow's extraction of the final database at that corner (6_spef)
check-clock-tree:
	@mkdir -p build/checks; status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=flow/config/stk.tcl CHECK_SDC=constraints/stk_$$mode.sdc \
	            CHECK_SPEF=$(BUILD_DIR)/6_final_$$corner.spef \
	            CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=build/checks/clock_tree_$${mode}_$${corner}.rpt \
	            $(OPENROAD) scripts/check_clock_tree.tcl > build/checks/clock_tree_$${mode}_$${corner}.log 2>&1 \
	            || status=1; \
	        tail -n 1 build/checks/clock_tree_$${mode}_$${corner}.log; \
	    done; \
	done; \
	exit $$status

# SRAM address and mask pins against 0.15 ns, the limit that the design
# keeps for them (the Liberty's 0.04 ns is met by no kit cell), one session
# a mode and corner on the flow's extraction of that corner
check-sram-slew:
	@mkdir -p build/checks; status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=flow/config/stk.tcl CHECK_SDC=constraints/stk_$$mode.sdc \
	            CHECK_SPEF=$(BUILD_DIR)/6_final_$$corner.spef \
	            CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=build/checks/sram_slew_$${mode}_$${corner}.rpt \
	            $(OPENROAD) scripts/check_sram_slew.tcl > build/checks/sram_slew_$${mode}_$${corner}.log 2>&1 \
	            || status=1; \
	        tail -n 1 build/checks/sram_slew_$${mode}_$${corner}.log; \
	    done; \
	done; \
	exit $$status

# Signal nets routed far longer than their span (fix-stage reroutes)
check-detours:
	env CHECK_DB=$(CHECK_DB) CHECK_REPORT=build/checks/detours.rpt \
	    $(OPENROAD) scripts/report_detours.tcl

check-routing-layers:
	env CHECK_DB=$(CHECK_DB) CHECK_REPORT=build/checks/routing_layers.rpt \
	    $(OPENROAD) scripts/check_routing_layers.tcl

check-final-floorplan:
	env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=flow/config/stk.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The committed timing views and LEF of the block in a parent design, with
# every port driven and loaded as specified, against the flat timing of the
# final database at each corner (check_context.tcl): every port's slack must
# agree within 20 ps.
CONTEXT_DIR  := build/checks/context
CHECK_VIEWS  ?= views
CONTEXT_ENV  := CHECK_SETTINGS=flow/config/stk.tcl CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC) \
                CHECK_VIEWS=$(CHECK_VIEWS) SRAM_TYP_LIB=$(SRAM_LIB)

check-context:
	@rm -rf $(CONTEXT_DIR) && mkdir -p $(CONTEXT_DIR); \
	for corner in slow typ fast; do \
	    env $(CONTEXT_ENV) CHECK_STEP=flat CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD_DIR)/6_final_$$corner.spef \
	        CHECK_RESULTS=$(CONTEXT_DIR) $(OPENROAD) scripts/check_context.tcl > $(CONTEXT_DIR)/flat_$$corner.log 2>&1; \
	    env $(CONTEXT_ENV) CHECK_STEP=parent CHECK_CORNER=$$corner \
	        CHECK_RESULTS=$(CONTEXT_DIR) $(OPENROAD) scripts/check_context.tcl > $(CONTEXT_DIR)/parent_$$corner.log 2>&1; \
	done; \
	env $(CONTEXT_ENV) CHECK_STEP=verdict CHECK_RESULTS=$(CONTEXT_DIR) $(OPENROAD) scripts/check_context.tcl

own-checks: check-scan-shift check-reset-x check-clock-tree check-sram-slew check-routing-layers check-detours check-final-floorplan check-context bench-rotators

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan:
	env CHECK_DB=$(place_db) CHECK_SETTINGS=flow/config/stk.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place BUILD_DIR=build/ci PLACE_TIMING_DRIVEN=0 PLACE_REPAIR=0 && \
	env IN_DB=build/ci/3_place.odb SRAM_LIB_DIR=build/ci/lib $(OPENROAD) flow/checks.tcl && \
	signoff run signoff/stk.toml --early build/ci/3_place.odb --out build/signoff-early && \
	env CHECK_DB=build/ci/3_place.odb SRAM_LIB_DIR=build/ci/lib CHECK_SETTINGS=flow/config/stk.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl; \
	status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of the RTL and the model
# ----------------------------------------------------------------------------

ci-bench:
	signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Throughput runs thr_a to thr_e and the caps run on bench builds with
# ROTATORS 2 and 3, which the signed-off bench can't set. The bad input has
# one cycle less in each caps window behind other work, so the windows
# behind round caps, which take exactly their allowance, must fail.
bench-rotators:
	scripts/bench_rotators.sh

bench-rotators-bad:
	python3 tests/cases/bad_allowance.py tests/cases caps build/bench_rotators_bad/cases
	env CASES=build/bench_rotators_bad/cases RUNS=caps WORK=build/bench_rotators_bad \
	    scripts/bench_rotators.sh > build/bench_rotators_bad/result.log 2>&1; \
	cat build/bench_rotators_bad/result.log; \
	for count in 2 3; do \
	    grep -q "^FAIL  rotators=$$count test=caps  windows (cycles/allowance): [0-9/ ]*150/149 74/73" \
	        build/bench_rotators_bad/result.log || exit 1; \
	done

check-model:
	python3 model/test_model.py
	python3 model/check_geometry.py

ci: ci-bench ci-flow
	python3 model/test_model.py

clean:
	rm -rf $(BUILD_DIR)
