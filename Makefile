FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME THREADS RTL_FILES
export TMPDIR ?= /tmp

COMMON = flow/common/settings.tcl flow/common/open.tcl
run_openroad = LEVEL=$(1) $(OPENROAD) -no_init -no_splash -exit -log $(2).log $(3)

# stage inputs by content
# Each stage depends on a list of its inputs' hashes, which is rewritten only
# when a hash changes, so a file that is only touched reruns nothing.
hash_inputs = @mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.tmp && \
  { cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@; }

.PHONY: FORCE
.SECONDARY:
.DELETE_ON_ERROR:

.PHONY: bank-synth bank-floorplan bank-global-place bank-place bank-cts bank-grt bank-route bank-eco bank-final
.PHONY: alloc-synth alloc-floorplan alloc-global-place alloc-place alloc-cts alloc-grt alloc-route alloc-eco alloc-final
.PHONY: bank-check alloc-check bank-image alloc-image ci-flow check-floorplan-fails

# bank partition
bank-synth: build/corsica_bank/1_synth.v
bank-floorplan: build/corsica_bank/2_floorplan.odb
bank-global-place: build/corsica_bank/3_1_global_place.odb
bank-place: build/corsica_bank/3_place.odb
bank-cts: build/corsica_bank/4_cts.odb
bank-grt: build/corsica_bank/5_1_grt.odb
bank-route: build/corsica_bank/5_2_route.odb
bank-eco: build/corsica_bank/5_3_eco.odb
bank-final: build/corsica_bank/6_final.gds
bank-image: build/corsica_bank/3_place.png
bank-check: build/corsica_bank/3_place.odb
	LEVEL=corsica_bank $(OPENROAD) -python -exit scripts/check_floorplan.py $<

# allocator partition
alloc-synth: build/corsica_alloc/1_synth.v
alloc-floorplan: build/corsica_alloc/2_floorplan.odb
alloc-global-place: build/corsica_alloc/3_1_global_place.odb
alloc-place: build/corsica_alloc/3_place.odb
alloc-cts: build/corsica_alloc/4_cts.odb
alloc-grt: build/corsica_alloc/5_1_grt.odb
alloc-route: build/corsica_alloc/5_2_route.odb
alloc-eco: build/corsica_alloc/5_3_eco.odb
alloc-final: build/corsica_alloc/6_final.gds
alloc-image: build/corsica_alloc/3_place.png
alloc-check: build/corsica_alloc/3_place.odb
	LEVEL=corsica_alloc $(OPENROAD) -python -exit scripts/check_floorplan.py $<

# stages
build/%/1_synth.sha256: $(RTL_FILES) flow/common/synth.tcl flow/common/settings.tcl flow/%/settings.tcl FORCE
	$(hash_inputs)
build/%/1_synth.v: build/%/1_synth.sha256
	LEVEL=$* $(YOSYS) -q -l $(@D)/1_synth.log -c flow/common/synth.tcl

build/%/2_floorplan.sha256: build/%/1_synth.v constraints/%.sdc $(COMMON) flow/common/floorplan.tcl \
  flow/common/scan_swap.tcl flow/common/pin_edge_keepout.tcl flow/%/settings.tcl flow/%/macros.tcl flow/%/pins.tcl \
  flow/%/grid.tcl FORCE
	$(hash_inputs)
build/%/2_floorplan.odb: build/%/2_floorplan.sha256
	$(call run_openroad,$*,$(@D)/2_floorplan,flow/common/floorplan.tcl)

build/%/3_1_global_place.sha256: build/%/2_floorplan.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/global_place.tcl flow/common/loop_region.tcl flow/common/scan_stitch.tcl FORCE
	$(hash_inputs)
build/%/3_1_global_place.odb: build/%/3_1_global_place.sha256
	$(call run_openroad,$*,$(@D)/3_1_global_place,flow/common/global_place.tcl)

build/%/3_place.sha256: build/%/3_1_global_place.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/place.tcl flow/common/report.tcl FORCE
	$(hash_inputs)
build/%/3_place.odb: build/%/3_place.sha256
	$(call run_openroad,$*,$(@D)/3_place,flow/common/place.tcl)

build/%/4_cts.sha256: build/%/3_place.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/cts.tcl flow/common/clock_report.tcl FORCE
	$(hash_inputs)
build/%/4_cts.odb: build/%/4_cts.sha256
	$(call run_openroad,$*,$(@D)/4_cts,flow/common/cts.tcl)

build/%/5_1_grt.sha256: build/%/4_cts.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/%/route.tcl flow/common/global_route.tcl FORCE
	$(hash_inputs)
# The stage saves its pictures, which Qt draws without a display.
build/%/5_1_grt.odb: build/%/5_1_grt.sha256
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -log $(@D)/5_1_grt.log flow/common/global_route.tcl

build/%/5_2_route.sha256: build/%/5_1_grt.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/detail_route.tcl FORCE
	$(hash_inputs)
build/%/5_2_route.odb: build/%/5_2_route.sha256
	$(call run_openroad,$*,$(@D)/5_2_route,flow/common/detail_route.tcl)

# The last violations are repaired on the extracted routed database.
build/%/5_3_eco.sha256: build/%/5_2_route.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/eco.tcl flow/common/extract_routed.tcl FORCE
	$(hash_inputs)
# The bank's budget file follows its constraints at every stage that reads them.
BANK_BUDGET_STAGES = 2_floorplan 3_1_global_place 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
$(foreach stage,$(BANK_BUDGET_STAGES),build/corsica_bank/$(stage).sha256): constraints/corsica_bank_budgets.sdc

# A level's own ECO settings are inputs of its ECO stage.
build/corsica_alloc/5_3_eco.sha256: flow/corsica_alloc/eco_settings.tcl flow/corsica_pb/hold_trim.tcl \
  flow/common/eco_retry.tcl
build/corsica_bank/5_3_eco.sha256: flow/corsica_bank/eco_settings.tcl
# The final stage routes again with the ECO's retry for pin access.
build/corsica_bank/6_final.sha256 build/corsica_alloc/6_final.sha256: flow/common/eco_retry.tcl

build/%/5_3_eco.odb: build/%/5_3_eco.sha256
	$(call run_openroad,$*,$(@D)/5_3_eco,flow/common/eco.tcl)

build/%/6_final.sha256: build/%/5_3_eco.odb constraints/%.sdc $(COMMON) flow/%/settings.tcl \
  flow/common/final.tcl FORCE
	$(hash_inputs)
build/%/6_final.odb: build/%/6_final.sha256
	$(call run_openroad,$*,$(@D)/6_final,flow/common/final.tcl)

# The fakeregfile views carry no layout, so the merge lets them stay empty.
build/%/6_final_gds.sha256: build/%/6_final.odb flow/common/stream_gds.sh FORCE
	$(hash_inputs)
build/%/6_final.gds: build/%/6_final_gds.sha256
	LEVEL=$* flow/common/stream_gds.sh build/$*/6_final.odb $@

# layout pictures
# save_image draws without a display on Qt's offscreen platform.
build/%/3_place.png: build/%/3_place.odb flow/common/image.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl

# continuous integration
# The bank through global placement, held to its constraints, macros,
# supplies and floorplan targets.
ci-flow: build/corsica_bank/3_1_global_place.odb
	LEVEL=corsica_bank $(OPENROAD) -no_init -no_splash -exit -log build/corsica_bank/ci_checks.log flow/common/ci_checks.tcl
	LEVEL=corsica_bank $(OPENROAD) -python -exit scripts/check_floorplan.py $<

# The floorplan check must fail on a bank whose first macro stands upright.
check-floorplan-fails: build/corsica_bank/3_1_global_place.odb
	@mkdir -p build/tests
	LEVEL=corsica_bank $(OPENROAD) -no_init -no_splash -exit tests/cases/upright_macro.tcl
	! LEVEL=corsica_bank $(OPENROAD) -python -exit scripts/check_floorplan.py build/tests/upright_macro.odb \
	  > build/tests/upright_macro.log
	grep "^FAIL macro pairs" build/tests/upright_macro.log

# top level
include flow/corsica_pb/top.mk
include scripts/targets.mk
include scripts/scan.mk
include scripts/handoff.mk

# project simulations
.PHONY: subbanks3 reset-x scan-recovery scan-recovery-fails model-tests ci ci-signoff ci-early runs-pictures runs-bank-pictures

subbanks3:
	scripts/run_subbanks3.sh $(if $(INJECT),--inject $(INJECT))

reset-x:
	scripts/run_reset_x.sh $(if $(INJECT),--inject $(INJECT))

scan-recovery:
	scripts/run_scan_recovery.sh $(if $(INJECT),--inject $(INJECT))

# Every case must fail in the simulation itself, not before it.
scan-recovery-fails:
	@mkdir -p build/scan_recovery/fails
	@for case in tests/cases/scan_recovery_*.sed; do \
	  name=$$(basename $$case .sed); name=$${name#scan_recovery_}; \
	  log=build/scan_recovery/fails/$$name.log; \
	  ! scripts/run_scan_recovery.sh --inject $$name > $$log 2>&1 || { echo "$$name: the case passed, see $$log"; exit 1; }; \
	  grep -E "^SCAN_RECOVERY FAIL: subbanks[34]: (\[[0-9]+\] %Error|SCAN_RECOVERY (ERROR|FAIL))" $$log || \
	    { echo "$$name: failed before its simulation, see $$log"; exit 1; }; \
	  echo "$$name: fails as it should"; \
	done

model-tests:
	/usr/bin/python3 -m pytest -q tests/test_model.py

# continuous integration
ci-signoff:
	signoff run signoff/corsica_pb.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_pb

ci-early: build/corsica_bank/3_1_global_place.odb build/corsica_alloc/1_synth.v build/corsica_pb/1_synth.v top-abstracts
	signoff run signoff/corsica_bank.toml --early build/corsica_bank/3_1_global_place.odb --out build/ci/early_bank
	signoff run signoff/corsica_alloc.toml --early build/corsica_alloc/1_synth.v --out build/ci/early_alloc
	signoff run signoff/corsica_pb.toml --early build/corsica_pb/1_synth.v -D views=build/corsica_pb/abstracts --out build/ci/early_pb

ci: model-tests ci-signoff ci-flow check-floorplan-fails ci-early subbanks3 reset-x scan-recovery scan-recovery-fails

# pictures kept in runs/, copied from the build
runs-pictures: build/corsica_pb/3_place.png build/corsica_pb/3_congestion.png \
  build/corsica_bank/3_place.png build/corsica_alloc/3_place.png
	cp build/corsica_pb/3_place.png runs/corsica_pb_place.png
	cp build/corsica_pb/3_congestion.png runs/corsica_pb_congestion.png
	convert build/corsica_bank/3_place.png -resize 900x -colors 32 runs/corsica_bank_place.png
	convert build/corsica_alloc/3_place.png -resize 900x -colors 32 runs/corsica_alloc_place.png

# sign-off of every level
# Rebuilds each level to GDS, the partitions first, then runs the sign-off
# of every level in full and the project's own checks. A level's sign-off
# starts once its GDS is written, so the partitions' runs go on while the
# top routes, and the top's follows both, since it reads their verdicts.
# Each run leaves its exit status in build/signoff/LEVEL.status. Every step
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_LEVELS = corsica_bank corsica_alloc corsica_pb
build/signoff/corsica_bank.status: build/corsica_bank/6_final.gds
build/signoff/corsica_alloc.status: build/corsica_alloc/6_final.gds
build/signoff/corsica_pb.status: build/corsica_pb/6_final.gds top-final-views \
  build/signoff/corsica_bank.status build/signoff/corsica_alloc.status
# SIGNOFF_ARGS passes options such as --record or -j to every level's run.
SIGNOFF_ARGS ?=
build/signoff/%.status: FORCE
	@mkdir -p $(@D)
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) > build/signoff/$*.log 2>&1; echo $$? > $@; tail -3 build/signoff/$*.log

.PHONY: signoff
signoff: $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).status)
	failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || failed=1; \
	done; \
	$(MAKE) targets || failed=1; \
	$(MAKE) scan-shift || failed=1; \
	$(MAKE) reset-x || failed=1; \
	$(MAKE) scan-recovery || failed=1; \
	exit $$failed

# The bank's global-route pictures, scaled down for runs/.
runs-bank-pictures: build/corsica_bank/5_1_grt.odb
	convert build/corsica_bank/5_1_grt.png -resize 700x -colors 64 runs/corsica_bank_grt.png
	convert build/corsica_bank/5_1_grt_congestion.png -resize 700x -colors 64 runs/corsica_bank_congestion.png
