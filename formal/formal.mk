# ============================================================================
# formal.mk
# Murphi protocol models for make model
# ============================================================================

MODEL_DIR := $(BUILD)/model
MODEL_RUN := formal/run_model.sh
CASES     := tests/cases

COMMAND_MODEL  := formal/ddr5_commands.m
PIPELINE_MODEL := formal/tracker_pipeline.m

MODEL_RUNS := model-commands model-pipeline-bank model-pipeline-mr \
              model-bug-refsb model-bug-refab model-bug-query-c6 \
              model-bug-act-c5 model-bug-query-column model-bug-mr-query

.PHONY: model model-install $(MODEL_RUNS)

model: $(MODEL_RUNS)

model-install:
	apt-get install -y rumur

# ----------------------------------------------------------------------------
# Models that must pass
# ----------------------------------------------------------------------------

model-commands:
	$(MODEL_RUN) ddr5_commands $(COMMAND_MODEL) $(MODEL_DIR)

model-pipeline-bank:
	$(MODEL_RUN) tracker_pipeline_bank $(PIPELINE_MODEL) $(MODEL_DIR)

model-pipeline-mr: $(MODEL_DIR)/tracker_pipeline_mr.m
	$(MODEL_RUN) tracker_pipeline_mr $< $(MODEL_DIR)

$(MODEL_DIR)/tracker_pipeline_mr.m: $(PIPELINE_MODEL)
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  MR_SIDE *: \)false;/\1true;/' $< > $@
	grep -q '^  MR_SIDE *: true;' $@

# ----------------------------------------------------------------------------
# Planted bugs that must fail
# ----------------------------------------------------------------------------

# patch writes to standard output because it refuses an output path that
# runs through the build symlink.

model-bug-refsb:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(COMMAND_MODEL) $(CASES)/model_refsb_every_ba.patch > $(MODEL_DIR)/bug_refsb.m
	$(MODEL_RUN) bug_refsb $(MODEL_DIR)/bug_refsb.m $(MODEL_DIR) 'invariant "RAA exact" failed'

model-bug-refab:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(COMMAND_MODEL) $(CASES)/model_refab_keeps_open.patch > $(MODEL_DIR)/bug_refab.m
	$(MODEL_RUN) bug_refab $(MODEL_DIR)/bug_refab.m $(MODEL_DIR) 'within property "known rank matches the DRAM"'

model-bug-query-c6:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(PIPELINE_MODEL) $(CASES)/model_query_no_c6_forward.patch > $(MODEL_DIR)/bug_query_c6.m
	$(MODEL_RUN) bug_query_c6 $(MODEL_DIR)/bug_query_c6.m $(MODEL_DIR) 'bank query returned a state that never existed'

model-bug-act-c5:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(PIPELINE_MODEL) $(CASES)/model_act_no_c5_forward.patch > $(MODEL_DIR)/bug_act_c5.m
	$(MODEL_RUN) bug_act_c5 $(MODEL_DIR)/bug_act_c5.m $(MODEL_DIR) 'ACT modified a state that never existed'

model-bug-query-column:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(PIPELINE_MODEL) $(CASES)/model_query_no_column_forward.patch > $(MODEL_DIR)/bug_query_column.m
	$(MODEL_RUN) bug_query_column $(MODEL_DIR)/bug_query_column.m $(MODEL_DIR) 'bank query returned a state that never existed'

model-bug-mr-query:
	mkdir -p $(MODEL_DIR)
	patch -s -o - $(PIPELINE_MODEL) $(CASES)/model_mr_query_no_mrw_merge.patch > $(MODEL_DIR)/bug_mr_query.m
	sed -i 's/^\(  MR_SIDE *: \)false;/\1true;/' $(MODEL_DIR)/bug_mr_query.m
	grep -q '^  MR_SIDE *: true;' $(MODEL_DIR)/bug_mr_query.m
	$(MODEL_RUN) bug_mr_query $(MODEL_DIR)/bug_mr_query.m $(MODEL_DIR) 'MR query returned a word that never existed'
