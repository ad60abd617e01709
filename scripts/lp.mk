# ==============================================================================
# lp.mk
# Release 3.0, the low-power implementation of the DDR5-7200 grade
# ==============================================================================

# Read by the Makefile with RELEASE=3.0, after BUILD is set to build/lp. The
# source is release 2.1's (rtl/ with the patches of eco/ and
# eco/pred_err_stop/) with the power patches of power/ on top, applied to a
# copy. The flow runs with flow/lp/config.mk, which takes the grade's
# settings from flow/config.mk, so no file that only 3.0 reads enters the
# stamps of releases 1.0 to 2.1.

export TYPHOON_SPEED     := 7200
export TYPHOON_PERIOD_PS := 1111

LP_PERIOD_NS  := 1.111
LP_SRC        := $(BUILD)/src
LP_DESIGN     := $(LP_SRC)/design.json
LP_PATCHES    := $(sort $(wildcard eco/*.patch)) eco/pred_err_stop/rtl.patch eco/pred_err_stop/tb.patch \
                 $(wildcard power/rtl.patch) $(wildcard power/tb.patch) \
                 repair/rtl.patch $(wildcard repair/tb.patch)
LP_ORIGINALS   = $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.sv)) design.json

SIGNOFF := signoff/$(TOP)_lp.toml

RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/lp-source: FORCE
	$(call stamp,$(LP_ORIGINALS) $(LP_PATCHES) scripts/eco_design.py scripts/speed_design.py,$(LP_PERIOD_NS))

$(LP_DESIGN): $(STAMPS)/lp-source
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb macros design.json $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  echo "lp: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch --forward -d $(LP_SRC) < $$patch \
	    || { echo "lp: $$patch does not apply"; rm -f $(LP_SRC)/design.json; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py $(LP_DESIGN) $(LP_SRC)
	@$(PYTHON) scripts/speed_design.py $(LP_DESIGN) $(LP_PERIOD_NS)

lp-source: $(LP_DESIGN)

$(STAMPS)/synth: $(LP_DESIGN)

.PHONY: lp-source

include tools/lp.mk
include tools/vt.mk
include tools/lp_reports.mk

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow's shift sessions leave the gates' test enables free
# (constraints/scan_shift_flow.sdc); the sign-off keeps scan_shift.sdc.
SHIFT_SDC := constraints/scan_shift_flow.sdc

LP_FLOW_FILES := flow/lp/config.mk $(sort $(wildcard flow/lp/*.tcl flow/speed/*.tcl)) \
                 constraints/scan_shift.sdc constraints/scan_shift_flow.sdc scripts/metrics/skew.tcl tools/lp.mk tools/vt.mk
FLOW_INPUTS   += $(LP_FLOW_FILES)
FLOW_SETTINGS += lp $(TYPHOON_SPEED) $(TYPHOON_PERIOD_PS)

# After the last functional repair, the shift-mode paths from the input
# ports are held to 15 ps in the flow's timing (flow/eco.tcl says why), and
# then cells on paths with margin move to a higher Vt (flow/lp/vt_swap.tcl),
# keeping 25 ps of setup in the flow's timing, which is 15 ps at sign-off
# with the usual 10 ps between them.
LP_PORT_HOLD_MARGIN := 15
FLOW_SETTINGS       += port-hold-$(LP_PORT_HOLD_MARGIN)

# The shift pass holds every path to 10 ps in the flow's timing. With 5 ps,
# run r32 missed shift hold at FF by 0.02 ps at sign-off on the write
# pointer synchronizer of FIFO A (flow +5.2 ps), and r30-rec had +0.4 ps.
LP_SHIFT_HOLD_MARGIN := 10
FLOW_SETTINGS        += shift-hold-$(LP_SHIFT_HOLD_MARGIN)
ECO_SHIFT_SETTINGS   := ECO_HOLD_MARGIN=$(LP_SHIFT_HOLD_MARGIN)
ECO_LAST_STAGE := 5_6_eco_final
ECO_AFTER       = $(call flow_eco,5_6_eco_final,5_7_eco_ports,$(SHIFT_SDC),ECO_PORT_HOLD_MARGIN=$(LP_PORT_HOLD_MARGIN)); \
                  $(call flow_vt_swap,5_7_eco_ports,6_1_fill,$(FUNC_SDC),)

# ------------------------------------------------------------------------------
# Sign-off of release 3.0
# ------------------------------------------------------------------------------

# The configuration judges the 3.0 layout, its [frozen] check against the
# final DEF of 1.0, which the Makefile's signoff target builds first. The
# project's scripts cover the rest, as for 2.0, with the shift skew judged
# in the flow's shift constraints and the gate report and check added.
METRICS_SHIFT_SDC := constraints/scan_shift_flow.sdc
LP_BASE_ODB       := build/final/$(TOP).odb
LP_PINS_DIR       := $(BUILD)/lef_pins

signoff-lp:
	@status=0; \
	  $(MAKE) --no-print-directory power-sources || status=1; \
	  $(MAKE) --no-print-directory pin-order || status=1; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics \
	    METRICS_DEF=$(FINAL_DEF) METRICS_TREE_DEF=$(FINAL_DEF) METRICS_NETLIST=$(FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory metrics-scan-skew METRICS_TREE_DEF=$(FINAL_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory lef-pins || status=1; \
	  $(MAKE) --no-print-directory spares-list || status=1; \
	  $(MAKE) --no-print-directory gate-check GATE_CHECK_DEF=$(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory gate-report || status=1; \
	  $(MAKE) --no-print-directory reset-assertion || status=1; \
	  $(MAKE) --no-print-directory picture || status=1; \
	  $(MAKE) --no-print-directory mutant-proofs || status=1; \
	  exit $$status

# Hand-off list of the spare cells: name, type, place and group
SPARES_LIST := $(BUILD)/views/$(TOP)_spares.txt

spares-list: $(FINAL_DEF) $(FINAL_V)
	@mkdir -p $(dir $(SPARES_LIST))
	$(PYTHON) scripts/spares_list.py $(FINAL_DEF) --netlist $(FINAL_V) --platform $(FLOW_HOME)/platforms/asap7 \
	  -o $(SPARES_LIST) > $(BUILD)/spares_list.log 2>&1 || { tail -5 $(BUILD)/spares_list.log; exit 1; }
	@tail -3 $(BUILD)/spares_list.log

# The LEF pins of the 3.0 views against those of release 1.0
lef-pins: $(VIEWS_LEF)
	@test -s $(LP_BASE_ODB) || { echo "lef-pins: $(LP_BASE_ODB) is missing; the 1.0 layout comes first"; exit 1; }
	@mkdir -p $(LP_PINS_DIR)
	$(call views_session,scripts/views/abstract.tcl,$(LP_PINS_DIR)/abstract_1.0.log, \
	  VIEWS_ODB=$(LP_BASE_ODB) VIEWS_LEF=$(LP_PINS_DIR)/$(TOP)_1.0.lef \
	  VIEWS_PG_NETLIST=$(LP_PINS_DIR)/$(TOP)_1.0_pg.v VIEWS_M7_PHASE=$(VIEWS_M7_PHASE))
	$(PYTHON) scripts/lef_pins.py $(LP_PINS_DIR)/$(TOP)_1.0.lef $(VIEWS_LEF)

.PHONY: signoff-lp spares-list lef-pins
include scripts/gates.mk

# ------------------------------------------------------------------------------
# Equivalence of the 2.1 netlist with the 3.0 RTL
# ------------------------------------------------------------------------------

# The synthesized netlist of release 2.1 is compared twice (Typhoon-CST
# specification, section 11.2). Against a copy of the 3.0 RTL with
# POWER_HOLD at 0 it must be equivalent, which proves every
# register-equivalent enable. Against the 3.0 RTL itself it must differ, and
# only in registers held while unused or reset from reset_seen_n.
LP_BASE_SYNTH_DIR ?= build/7200/eco1/synth
LP_EQUIVALENCE    := $(BUILD)/equivalence
LP_BASE_NETLIST    = $(LP_BASE_SYNTH_DIR)/$(TOP).v
LP_BASE_REGISTERS  = $(LP_BASE_SYNTH_DIR)/registers.tsv

# Registers that the 3.0 RTL may load or reset otherwise than 2.1
LP_HELD_REGISTERS := $(addprefix u_bank_tracker_?.,held data_access modify_access modify_bank modify_hist \
                       modify_distance modify_distance_forward modify_forward modify_bin \
                       write_word write_bank write_hist write_hist_enable last_word last_bank last_hist)
LP_RESET_REGISTERS := u_bank_tracker_?.close_time u_bank_tracker_?.answer_data \
                      u_mr_image_?.queue u_mr_image_?.active u_mr_image_?.answer_data u_idle_predictor.queue \
                      $(addprefix u_rank_state.,refreshes rfms epoch errors history_time answer_data)

# Copy of the 3.0 RTL with POWER_HOLD at 0: $(1) folder, $(2) further sed
# script on bank_tracker.sv (for the selftest)
lp_proof_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(LP_SRC)/rtl $(1)/ \
  && sed -i "s/localparam bit POWER_HOLD = 1'b1;/localparam bit POWER_HOLD = 1'b0;/" $(1)/rtl/typhoon_pkg.sv \
  && grep -q "localparam bit POWER_HOLD = 1'b0;" $(1)/rtl/typhoon_pkg.sv \
  $(if $(2),&& cp $(1)/rtl/bank_tracker.sv $(1)/bank_tracker.orig && sed -i '$(2)' $(1)/rtl/bank_tracker.sv \
    && ! cmp -s $(1)/bank_tracker.orig $(1)/rtl/bank_tracker.sv) \
  || { echo "FAIL equivalence-2.1: the copy in $(1) cannot be made"; exit 1; }

lp_proof_rtl = $(patsubst $(LP_SRC)/%,$(1)/%,$(RTL))

# Verdict of one comparison: mode (proof or release), report, exit status,
# then the register patterns that may differ in the release comparison
define LP_EQUIVALENCE_JUDGE
import fnmatch, json, re, sys

mode, report_path, status, registers_path = sys.argv[1:5]
allowed = sys.argv[5:]

def fail(message):
    print(f"FAIL equivalence-2.1: {message}")
    sys.exit(1)

try:
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    why = report.get("why", "")
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} cannot be read: {error}")

if mode == "proof":
    if status != "0" or verdict != "EQUIVALENT":
        fail(f"the proof copy (POWER_HOLD 0) ends {verdict}, exit {status}: {why}")
    print("PASS equivalence-2.1: 2.1 netlist against the 3.0 RTL with POWER_HOLD 0 is EQUIVALENT")
    sys.exit(0)

if status != "1" or verdict != "NOT-EQUIVALENT":
    fail(f"the 3.0 RTL (POWER_HOLD 1) ends {verdict}, exit {status}, where a difference in held registers is expected: {why}")

sources = {}
try:
    with open(registers_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) >= 3:
                sources[fields[2]] = fields[0]
except OSError as error:
    fail(f"{registers_path} cannot be read: {error}")

try:
    first = report["comparison"]["differences"][0]["golden"]
    failing = report["diagnosis"]["failing"]
    found = report["diagnosis"]["failing_found"]
    if not failing:
        fail(f"{report_path} names no point that differs")
    groups = set()
    for point in failing:
        instance = point["candidate"].rsplit(":", 1)[0]
        if instance not in sources:
            fail(f"{point['candidate']} differs and is not a register of the 2.1 netlist")
        register = re.sub(r"(\[\d+\])+$$", "", sources[instance])
        if not any(fnmatch.fnmatchcase(register, pattern) for pattern in allowed):
            fail(f"{sources[instance]} differs, and it is neither held while unused nor reset from reset_seen_n")
        groups.add(register)
except (KeyError, IndexError, TypeError, AttributeError) as error:
    fail(f"{report_path} cannot be parsed: {error!r}")

print(f"PASS equivalence-2.1: 2.1 netlist against the 3.0 RTL is NOT-EQUIVALENT, first at {first};"
      f" the {len(failing)} listed of {found} differing points are all in {', '.join(sorted(groups))}")
endef
export LP_EQUIVALENCE_JUDGE

LP_DIFFERING_ALLOWED = $(foreach pattern,$(LP_HELD_REGISTERS) $(LP_RESET_REGISTERS),'$(pattern)')

# $(1) report folder, $(2) mode, $(3) exit status of the comparison, $(4)
# register patterns that may differ
lp_judge = $(PYTHON) -c "$$LP_EQUIVALENCE_JUDGE" $(2) $(1)/report.json $(3) $(LP_BASE_REGISTERS) $(4)

lp-base-netlist:
	@test -s $(LP_BASE_NETLIST) || $(MAKE) --no-print-directory SPEED=7200 spare-eco-synth
	@test -s $(LP_BASE_REGISTERS) || { echo "FAIL equivalence-2.1: $(LP_BASE_REGISTERS) is missing"; exit 1; }

equivalence-2.1: $(LP_DESIGN) lp-base-netlist
	@mkdir -p $(LP_EQUIVALENCE)
	@$(call lp_proof_copy,$(LP_EQUIVALENCE)/proof_src,)
	@echo "2.1 netlist against the 3.0 RTL with POWER_HOLD 0, log in $(LP_EQUIVALENCE)/base_2.1_proof.log"
	@status=0; $(call equivalence,$(LP_BASE_NETLIST),$(LP_EQUIVALENCE)/base_2.1_proof,$(LP_BASE_SYNTH_DIR)/stages,$(call lp_proof_rtl,$(LP_EQUIVALENCE)/proof_src)) \
	  || status=$$?; \
	  $(call lp_judge,$(LP_EQUIVALENCE)/base_2.1_proof,proof,$$status) || { tail -5 $(LP_EQUIVALENCE)/base_2.1_proof.log; exit 1; }
	@echo "2.1 netlist against the 3.0 RTL, log in $(LP_EQUIVALENCE)/base_2.1.log"
	@status=0; $(call equivalence,$(LP_BASE_NETLIST),$(LP_EQUIVALENCE)/base_2.1,$(LP_BASE_SYNTH_DIR)/stages,$(RTL)) \
	  || status=$$?; \
	  $(call lp_judge,$(LP_EQUIVALENCE)/base_2.1,release,$$status,$(LP_DIFFERING_ALLOWED)) \
	  || { tail -5 $(LP_EQUIVALENCE)/base_2.1.log; exit 1; }

# A proof copy whose per-bank enable misses ACT commands must differ from
# 2.1 and be refused. The checker names no register for that difference, so
# the refusal of a register outside the allowed groups is shown on the
# report of equivalence-2.1 with no group allowed. The age ticks make no bad
# input: the activate tick implies the close tick, and a copy without the
# close tick leaves the checker undecided.
LP_SELFTEST_BREAK := s/(entry_closes_bank\[k\] | entry_act\[k\])/(entry_closes_bank[k])/

equivalence-2.1-selftest: $(LP_DESIGN) lp-base-netlist
	@test -s $(LP_EQUIVALENCE)/base_2.1/report.json \
	  || { echo "FAIL selftest: $(LP_EQUIVALENCE)/base_2.1/report.json is missing; equivalence-2.1 comes first"; exit 1; }
	@$(call lp_proof_copy,$(LP_EQUIVALENCE)/broken_src,$(LP_SELFTEST_BREAK))
	@status=0; $(call equivalence,$(LP_BASE_NETLIST),$(LP_EQUIVALENCE)/broken,$(LP_BASE_SYNTH_DIR)/stages,$(call lp_proof_rtl,$(LP_EQUIVALENCE)/broken_src)) \
	  || status=$$?; \
	  if $(call lp_judge,$(LP_EQUIVALENCE)/broken,proof,$$status) > $(LP_EQUIVALENCE)/broken_proof.txt; then \
	    echo "FAIL selftest: a proof copy whose per-bank enable misses ACT passed"; exit 1; fi; \
	  grep -q "^FAIL equivalence-2.1: the proof copy (POWER_HOLD 0) ends NOT-EQUIVALENT, exit 1" $(LP_EQUIVALENCE)/broken_proof.txt \
	    || { cat $(LP_EQUIVALENCE)/broken_proof.txt; echo "FAIL selftest: the proof copy was refused for another reason"; exit 1; }; \
	  if $(call lp_judge,$(LP_EQUIVALENCE)/broken,release,$$status,$(LP_DIFFERING_ALLOWED)) > $(LP_EQUIVALENCE)/broken_release.txt; then \
	    echo "FAIL selftest: a difference that names no held register passed"; exit 1; fi; \
	  grep -q "^FAIL equivalence-2.1: .* names no point that differs" $(LP_EQUIVALENCE)/broken_release.txt \
	    || { cat $(LP_EQUIVALENCE)/broken_release.txt; echo "FAIL selftest: the difference was refused for another reason"; exit 1; }
	@if $(call lp_judge,$(LP_EQUIVALENCE)/base_2.1,release,1,) > $(LP_EQUIVALENCE)/none_allowed.txt; then \
	  echo "FAIL selftest: differing registers passed with no group allowed"; exit 1; fi; \
	  grep -q "^FAIL equivalence-2.1: .* differs, and it is neither held" $(LP_EQUIVALENCE)/none_allowed.txt \
	    || { cat $(LP_EQUIVALENCE)/none_allowed.txt; echo "FAIL selftest: the registers were refused for another reason"; exit 1; }
	@cat $(LP_EQUIVALENCE)/broken_proof.txt $(LP_EQUIVALENCE)/broken_release.txt $(LP_EQUIVALENCE)/none_allowed.txt
	@echo "PASS selftest: equivalence-2.1 refuses a proof copy whose per-bank enable misses ACT, and a differing register outside the groups"

.PHONY: lp-base-netlist equivalence-2.1 equivalence-2.1-selftest
PICTURE_OPTIONS := --gates

# ------------------------------------------------------------------------------
# Shift hold before detailed routing
# ------------------------------------------------------------------------------

# Flow against sign-off shift constraints on the globally routed database,
# at the fast corner, for the run record (design review finding L2).
SHIFT_HOLD_STAGE ?= 5_1_grt
SHIFT_HOLD_DIR   := $(BUILD)/shift_hold

shift-hold-compare:
	@test -s $(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb || { echo "FAIL shift-hold: $(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(SHIFT_HOLD_DIR)
	@$(call shift_hold,$(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb,constraints/scan_shift_flow.sdc,flow,$(SHIFT_HOLD_DIR)/flow.log)
	@$(call shift_hold,$(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb,constraints/scan_shift.sdc,sign-off,$(SHIFT_HOLD_DIR)/signoff.log)

shift-hold-compare-selftest:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@if ( $(call shift_hold,$(SHIFT_HOLD_DIR)/absent.odb,constraints/scan_shift.sdc,absent,$(SHIFT_HOLD_DIR)/absent.log) ) > /dev/null 2>&1; then \
	  echo "FAIL selftest: the shift hold comparison passed without its database"; exit 1; fi
	@grep -q "^FAIL shift-hold: .*absent.odb cannot be read" $(SHIFT_HOLD_DIR)/absent.log \
	  || { cat $(SHIFT_HOLD_DIR)/absent.log; echo "FAIL selftest: the comparison stopped for another reason"; exit 1; }
	@echo "PASS selftest: the shift hold comparison refuses a missing database"

.PHONY: shift-hold-compare shift-hold-compare-selftest

# ------------------------------------------------------------------------------
# Liberty views of 3.0 against 2.1
# ------------------------------------------------------------------------------

# Every Liberty table of the 3.0 views against those of release 2.1, a
# report a corner and a summary by port group, for the integration notes.
# Both sets of views come from their own sign-off (make signoff, make
# signoff-2.1), so this target only reads them.
LP_BASE_VIEWS_DIR ?= build/7200/eco1/views
LP_LIB_COMPARE    := $(BUILD)/views_compare

views-compare-2.1:
	@mkdir -p $(LP_LIB_COMPARE)
	@status=0; for corner in SS TT FF; do \
	  $(PYTHON) scripts/liberty_compare.py $(LP_BASE_VIEWS_DIR)/$(TOP)_$$corner.lib $(VIEWS_DIR)/$(TOP)_$$corner.lib \
	    --list 100000 > $(LP_LIB_COMPARE)/$$corner.txt || { cat $(LP_LIB_COMPARE)/$$corner.txt; status=1; continue; }; \
	  head -4 $(LP_LIB_COMPARE)/$$corner.txt; \
	done; \
	$(PYTHON) scripts/liberty_groups.py $(foreach corner,SS TT FF,$(LP_LIB_COMPARE)/$(corner).txt) \
	  > $(LP_LIB_COMPARE)/groups.txt || status=1; \
	cat $(LP_LIB_COMPARE)/groups.txt; exit $$status

# The grouping must take the test pair's one table, and refuse a report
# that lists fewer tables than it says differ.
views-compare-2.1-selftest:
	@mkdir -p $(LP_LIB_COMPARE)
	@$(PYTHON) scripts/liberty_compare.py tests/cases/liberty_compare_base.lib tests/cases/liberty_compare_new.lib \
	  --list 10 > $(LP_LIB_COMPARE)/selftest_pair.txt
	@$(PYTHON) scripts/liberty_groups.py $(LP_LIB_COMPARE)/selftest_pair.txt | grep -q "^  data  *clk  *delay  *1  *+12.0$$" \
	  || { echo "FAIL selftest: the grouping did not give the test pair's table"; exit 1; }
	@head -5 $(LP_LIB_COMPARE)/selftest_pair.txt > $(LP_LIB_COMPARE)/selftest_cut.txt
	@if $(PYTHON) scripts/liberty_groups.py $(LP_LIB_COMPARE)/selftest_cut.txt > $(LP_LIB_COMPARE)/selftest_cut.log; then \
	  echo "FAIL selftest: the grouping passed a report without its table lines"; exit 1; fi
	@grep -q "0 tables listed of 1 that differ" $(LP_LIB_COMPARE)/selftest_cut.log \
	  || { cat $(LP_LIB_COMPARE)/selftest_cut.log; echo "FAIL selftest: the grouping stopped for another reason"; exit 1; }
	@echo "PASS selftest: views-compare-2.1 groups the test pair and refuses a cut report"

.PHONY: views-compare-2.1 views-compare-2.1-selftest

# ------------------------------------------------------------------------------
# Proofs of the mutant check's survivors
# ------------------------------------------------------------------------------

# The sign-off's mutant check leaves a mutant that it cannot prove harmless
# within its time as a survivor. Each survivor of the deciding run is written
# into a copy of the 3.0 source by a patch in tests/cases/mutants/ and
# compared with the design at the outputs of its unit, from a start of zeros
# with every input free, or covered by an invariant of the unit
# (verification plan, section 9.2). survivors.toml lists the mutants that
# this proves, the unit proofs that carry control mutant 100 to the
# block's outputs, and controls that must differ.
MUTANT_PROOF_DIR   := $(BUILD)/mutant_proofs
MUTANT_PROOF_JOBS  ?= $(THREADS)
mutant_proof = $(PYTHON) scripts/mutant_proof.py --source $(LP_SRC)/rtl --cases tests/cases/mutants/$(1) \
  --work $(MUTANT_PROOF_DIR)/$(basename $(1)) --jobs $(MUTANT_PROOF_JOBS) --timeout 1200

mutant-proofs: $(LP_DESIGN)
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,survivors.toml) > $(MUTANT_PROOF_DIR)/survivors.log 2>&1; status=$$?; \
	  cat $(MUTANT_PROOF_DIR)/survivors.log; exit $$status

# A real fault claimed harmless must fail, by a patch, by a parameter of a
# wrapper and under resets held over clock edges, and so must a patch that
# does not apply and an invariant claimed of a copy that breaks it.
mutant-proofs-selftest: $(LP_DESIGN)
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if $(call mutant_proof,selftest.toml) > $(MUTANT_PROOF_DIR)/selftest.log 2>&1; then \
	  cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: the mutant proof passed its bad cases"; exit 1; fi
	@grep -q "^FAIL mutant 901 in rank_state: differs, expected equivalent" $(MUTANT_PROOF_DIR)/selftest.log \
	  || { cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: a real fault was not found"; exit 1; }
	@grep -q "^FAIL mutant 902: selftest_stale.patch does not apply" $(MUTANT_PROOF_DIR)/selftest.log \
	  || { cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: a stale patch was not refused"; exit 1; }
	@grep -q "^FAIL invariant 903 on mr_image_query_matches: fails, expected holds" $(MUTANT_PROOF_DIR)/selftest.log \
	  || { cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: a broken invariant was not found"; exit 1; }
	@grep -q "^FAIL mutant 904 in ca_capture_env: differs, expected equivalent" $(MUTANT_PROOF_DIR)/selftest.log \
	  || { cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: a real fault under held resets was not found"; exit 1; }
	@grep -q "^FAIL mutant 905 in bank_tracker_view: differs, expected equivalent" $(MUTANT_PROOF_DIR)/selftest.log \
	  || { cat $(MUTANT_PROOF_DIR)/selftest.log; echo "FAIL selftest: a real fault set by a parameter was not found"; exit 1; }
	@echo "PASS selftest: the mutant proof finds real faults and a broken invariant, and refuses a stale patch"

.PHONY: mutant-proofs mutant-proofs-selftest
