STA ?= sta
PYTHON ?= python3
TARGET_THREADS ?= 2
TARGET_LEVELS = corsica_bank corsica_alloc corsica_pb
TARGET_PARTITIONS = corsica_bank corsica_alloc
TARGET_FINAL ?= 6_final
odb_python = $(OPENROAD) -python -exit
flat_sta = THREADS=$(TARGET_THREADS) $(STA) -no_init -no_splash -exit

.PHONY: targets targets-fails flat-timing flat-views flat-timing-estimated

# flat timing
# On the sign-off runs' netlists and extracted SPEF of every level. The
# estimated run stands in while the levels are not routed: flat-views writes
# each level's netlist and placement estimate from STAGE_LEVEL.
FLAT_VIEWS ?= signoff
FLAT_OUT ?= build/flat_timing
run_flat = mkdir -p $(2) && FLAT_VIEWS=$(1) FLAT_OUT=$(2) $(flat_sta) scripts/flat_timing.tcl > $(2).log 2>&1
flat-timing:
	$(call run_flat,$(FLAT_VIEWS),$(FLAT_OUT))

STAGE_corsica_bank ?= 4_cts
STAGE_corsica_alloc ?= 4_cts
STAGE_corsica_pb ?= 3_place
flat-views:
	$(foreach level,$(TARGET_LEVELS),LEVEL=$(level) STAGE=$(STAGE_$(level)) THREADS=$(TARGET_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -log build/flat_views_$(level).log scripts/flat_views.tcl &&) true

flat-timing-estimated: flat-views
	$(call run_flat,build/flat,build/flat_timing_estimated)

# every target
# Each script runs even when an earlier one fails, and the recipe fails at
# the end if any did.
targets:
	@failed=0; \
	$(call run_flat,$(FLAT_VIEWS),$(FLAT_OUT)) || { failed=1; tail -1 $(FLAT_OUT).log; }; \
	for level in $(TARGET_LEVELS); do \
	  $(odb_python) scripts/targets/slvt.py $$level $(TARGET_FINAL) || failed=1; \
	  $(odb_python) scripts/targets/hold_buffers.py $$level $(TARGET_FINAL) || failed=1; \
	done; \
	for level in $(TARGET_PARTITIONS); do \
	  $(odb_python) scripts/targets/utilization.py $$level 2_floorplan || failed=1; \
	done; \
	$(odb_python) scripts/targets/channels.py 2_floorplan || failed=1; \
	LEVEL=corsica_pb THREADS=$(TARGET_THREADS) $(OPENROAD) -no_init -no_splash -exit scripts/targets/tap_spread.tcl \
	  > build/tap_spread.log 2>&1; status=$$?; grep -h "^TARGET\|^cannot run\|spread" build/tap_spread.log; \
	  [ $$status -eq 0 ] || failed=1; \
	$(PYTHON) scripts/targets/insertion_delay.py $(FLAT_OUT) || failed=1; \
	$(PYTHON) scripts/targets/skew.py $(FLAT_OUT) || failed=1; \
	$(PYTHON) scripts/targets/port_budgets.py $(FLAT_OUT) || failed=1; \
	$(PYTHON) scripts/targets/ir_drop.py || failed=1; \
	exit $$failed

# bad inputs
# Each script must fail on its case, and the case's log must hold the
# failing TARGET line.
TARGET_CASES = build/tests/targets_slvt.odb build/tests/targets_hold_buffers.odb \
  build/tests/targets_utilization.odb build/tests/targets_channels.odb build/tests/targets_tap_spread.odb

# The cases are written afresh from the databases that exist, which the
# recipes do not rebuild.
build/tests/targets_%.odb: tests/cases/targets_%.tcl FORCE
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit $<

expect_fail = ! $(1) > build/tests/$(2).log 2>&1 && grep -q "$(3)" build/tests/$(2).log && echo "$(2): fails as it should"

targets-fails: $(TARGET_CASES)
	@$(call expect_fail,$(odb_python) scripts/targets/slvt.py corsica_bank build/tests/targets_slvt.odb,targets_slvt,^TARGET corsica_bank.slvt_pct .* FAIL$$)
	@$(call expect_fail,$(odb_python) scripts/targets/slvt.py corsica_bank no_such_stage,targets_slvt_missing,^cannot run: no database)
	@$(call expect_fail,$(odb_python) scripts/targets/hold_buffers.py corsica_alloc build/tests/targets_hold_buffers.odb,targets_hold_buffers,^TARGET corsica_alloc.hold_buffer_area_pct .* FAIL$$)
	@$(call expect_fail,$(odb_python) scripts/targets/utilization.py corsica_alloc build/tests/targets_utilization.odb,targets_utilization,^TARGET corsica_alloc.utilization_pct .* FAIL$$)
	@$(call expect_fail,$(odb_python) scripts/targets/channels.py build/tests/targets_channels.odb,targets_channels,^TARGET corsica_pb.channel_width_um 21.02 10.00 FAIL$$)
	@$(call expect_fail,LEVEL=corsica_pb THREADS=$(TARGET_THREADS) TARGET_DB=build/tests/no_clock_tree.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/targets/tap_spread.tcl,targets_tap_spread_missing,^cannot run: no clock tree database)
	@$(call expect_fail,LEVEL=corsica_pb THREADS=$(TARGET_THREADS) TARGET_DB=build/tests/targets_tap_spread.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/targets/tap_spread.tcl,targets_tap_spread,^TARGET corsica_pb.tap_spread_ps .* FAIL$$)
	@$(call expect_fail,FLAT_VIEWS=tests/cases/targets_flat FLAT_OUT=build/tests/flat_timing $(flat_sta) scripts/flat_timing.tcl,targets_flat_timing,no netlist tests/cases/targets_flat)
	@$(call expect_fail,$(PYTHON) scripts/targets/insertion_delay.py tests/cases/targets_flat,targets_insertion_delay,^TARGET clk.insertion_delay_ps 640.00 595.00 FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/targets/skew.py tests/cases/targets_flat,targets_skew,^TARGET flop_skew_ps 160.00 100.00 FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/targets/skew.py tests/cases/targets_flat_unparsed,targets_flat_unparsed,^cannot run: .*unparsed line latency)
	@$(call expect_fail,$(PYTHON) scripts/targets/port_budgets.py tests/cases/targets_flat,targets_port_budgets,^TARGET u_bank0.port_budget_margin_ps -52.15 0.00 FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/targets/ir_drop.py tests/cases/targets_ir_drop,targets_ir_drop,^TARGET ir_drop_top_and_partition_pct 3.10 3.00 FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/targets/ir_drop.py tests/cases/no_such_runs,targets_ir_drop_missing,^cannot run: no sign-off report)
