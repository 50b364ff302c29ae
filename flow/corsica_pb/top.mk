TOP_PARTITIONS = corsica_bank corsica_alloc
TOP_FLOW = flow/corsica_pb
TOP_BUILD = build/corsica_pb
TOP_COMMON = constraints/corsica_pb.sdc flow/common/settings.tcl flow/common/open.tcl $(TOP_FLOW)/settings.tcl \
  $(TOP_FLOW)/views.tcl
TOP_ABSTRACTS = $(foreach p,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/$(p).lef)

# The top's stages run at their own thread count. Only its placement runs
# beside the partitions' stages, and its tree and later stages wait for their
# final databases.
TOP_THREADS ?= 12
run_top = LEVEL=corsica_pb THREADS=$(TOP_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(1).log $(2)

.PHONY: top-synth top-abstracts top-floorplan top-global-place top-place top-timing top-congestion top-image
.PHONY: top-built-abstracts top-cts

# The top's tree and later stages read views of the partitions' final
# databases, with the flow's slew limit at their inputs.
PARTITION_STAGE ?= 6_final
TOP_BUILT_VIEWS = $(foreach p,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/built/$(p)_clock.tcl)

top-synth: $(TOP_BUILD)/1_synth.v
top-abstracts: $(TOP_ABSTRACTS)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-place: $(TOP_BUILD)/3_place.odb
top-timing: $(TOP_BUILD)/3_place_loop.rpt
top-congestion: $(TOP_BUILD)/3_congestion.png
top-image: $(TOP_BUILD)/3_place.png
top-built-abstracts: $(TOP_BUILT_VIEWS)
top-cts: $(TOP_BUILD)/4_cts.odb

# Each stage depends on a list of its inputs' hashes, as the partitions' do,
# so that a new checkout or a touched file reruns nothing.
$(TOP_BUILD)/1_synth.sha256: $(RTL_FILES) $(TOP_FLOW)/synth.tcl flow/common/settings.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha256
	$(YOSYS) -q -l $(@D)/1_synth.log -c $(TOP_FLOW)/synth.tcl

# partition abstracts, from each partition's placed database, one corner a
# session, with the budget views that the flow reads beside them
TOP_BUDGET_INPUTS = $(TOP_FLOW)/budget_views.py scripts/targets/budget_table.py
$(TOP_BUILD)/abstracts/%.sha256: build/%/3_place.odb constraints/%.sdc $(TOP_FLOW)/abstracts.tcl \
  $(TOP_BUDGET_INPUTS) signoff/%.toml signoff/%.limits.toml FORCE
	$(hash_inputs)
$(TOP_BUILD)/abstracts/%.lef: $(TOP_BUILD)/abstracts/%.sha256
	LEVEL=$* ABSTRACT_STAGE=3_place ABSTRACT_VIEWS=placed ABSTRACT_CORNER=slow $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_SS.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=3_place ABSTRACT_VIEWS=placed ABSTRACT_CORNER=fast $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_FF.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=3_place ABSTRACT_VIEWS=placed ABSTRACT_CORNER=typical $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_TT.log $(TOP_FLOW)/abstracts.tcl

$(TOP_BUILD)/abstracts/built/%.sha256: build/%/$(PARTITION_STAGE).odb constraints/%.sdc $(TOP_FLOW)/abstracts.tcl \
  $(TOP_BUDGET_INPUTS) signoff/%.toml signoff/%.limits.toml FORCE
	$(hash_inputs)
$(TOP_BUILD)/abstracts/built/%_clock.tcl: $(TOP_BUILD)/abstracts/built/%.sha256
	rm -f $@
	LEVEL=$* ABSTRACT_STAGE=$(PARTITION_STAGE) ABSTRACT_VIEWS=built ABSTRACT_CORNER=slow $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_SS.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=$(PARTITION_STAGE) ABSTRACT_VIEWS=built ABSTRACT_CORNER=fast $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_FF.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=$(PARTITION_STAGE) ABSTRACT_VIEWS=built ABSTRACT_CORNER=typical $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_TT.log $(TOP_FLOW)/abstracts.tcl

# The top's sign-off reads views of the partitions' final databases, on their
# extracted parasitics, one corner a session.
TOP_FINAL_VIEWS = $(foreach p,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/final/$(p)_clock.tcl)
.PHONY: top-final-views
top-final-views: $(TOP_FINAL_VIEWS)

$(TOP_BUILD)/abstracts/final/%.sha256: build/%/6_final.odb constraints/%.sdc $(TOP_FLOW)/abstracts.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/abstracts/final/%_clock.tcl: $(TOP_BUILD)/abstracts/final/%.sha256
	rm -f $@
	LEVEL=$* ABSTRACT_STAGE=6_final ABSTRACT_VIEWS=final ABSTRACT_CORNER=slow $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_SS.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=6_final ABSTRACT_VIEWS=final ABSTRACT_CORNER=fast $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_FF.log $(TOP_FLOW)/abstracts.tcl
	LEVEL=$* ABSTRACT_STAGE=6_final ABSTRACT_VIEWS=final ABSTRACT_CORNER=typical $(OPENROAD) -no_init -no_splash -exit -log $(@D)/$*_TT.log $(TOP_FLOW)/abstracts.tcl

$(TOP_BUILD)/4_cts.sha256: $(TOP_BUILD)/3_place.odb $(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/divider_offset.tcl \
  $(TOP_BUILT_VIEWS) FORCE
	$(hash_inputs)
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.sha256
	$(call run_top,$(@D)/4_cts,$(TOP_FLOW)/cts.tcl)

$(TOP_BUILD)/2_floorplan.sha256: $(TOP_BUILD)/1_synth.v constraints/corsica_pb.sdc $(TOP_COMMON) \
  flow/common/scan_swap.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/partitions.tcl $(TOP_FLOW)/pins.tcl \
  $(TOP_FLOW)/pdn.tcl $(if $(PARTITION_LEFS),,$(TOP_ABSTRACTS)) FORCE
	$(hash_inputs)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha256
	$(call run_top,$(@D)/2_floorplan,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/3_1_global_place.sha256: $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/global_place.tcl \
  $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/scan_stitch.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/3_1_global_place.sha256
	$(call run_top,$(@D)/3_1_global_place,$(TOP_FLOW)/global_place.tcl)

$(TOP_BUILD)/3_place.sha256: $(TOP_BUILD)/3_1_global_place.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl \
  $(TOP_FLOW)/repeaters.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.sha256
	$(call run_top,$(@D)/3_place,$(TOP_FLOW)/place.tcl)

$(TOP_BUILD)/3_place_loop.rpt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/timing.tcl
	$(call run_top,$(@D)/3_place_timing,$(TOP_FLOW)/timing.tcl)

$(TOP_BUILD)/3_congestion.rpt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/congestion.tcl
	$(call run_top,$(@D)/3_congestion,$(TOP_FLOW)/congestion.tcl)

TOP_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TOP_IMAGE_LEFS = $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(TOP_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(or $(PARTITION_LEFS),$(TOP_ABSTRACTS))

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.py
	IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  klayout -zz -r $(TOP_FLOW)/image.py

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/image.py
	IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  klayout -zz -r $(TOP_FLOW)/image.py

$(TOP_BUILD)/3_congestion.png: $(TOP_BUILD)/3_congestion.rpt $(TOP_FLOW)/image.py
	IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_CONGESTION=$< \
	  klayout -zz -r $(TOP_FLOW)/image.py

.PHONY: top-grt
top-grt: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/5_1_grt.sha256: $(TOP_BUILD)/4_cts.odb $(TOP_COMMON) $(TOP_FLOW)/global_route.tcl \
  $(TOP_FLOW)/hold_trim.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.sha256
	$(call run_top,$(@D)/5_1_grt,$(TOP_FLOW)/global_route.tcl)

.PHONY: top-route top-final
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/5_2_route.sha256: $(TOP_BUILD)/5_1_grt.odb $(TOP_COMMON) $(TOP_FLOW)/detail_route.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.sha256
	$(call run_top,$(@D)/5_2_route,$(TOP_FLOW)/detail_route.tcl)

# The last violations are repaired on the extracted routed database, by the
# common stage with the top's retry of the router (eco.tcl).
$(TOP_BUILD)/5_3_eco.sha256: $(TOP_BUILD)/5_2_route.odb $(TOP_COMMON) flow/common/eco.tcl flow/common/extract_routed.tcl \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/hold_trim.tcl flow/common/eco_retry.tcl $(TOP_FLOW)/slew_drivers.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.sha256
	$(call run_top,$(@D)/5_3_eco,$(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/6_final.sha256: $(TOP_BUILD)/5_3_eco.odb $(TOP_COMMON) $(TOP_FLOW)/final.tcl flow/common/eco_retry.tcl FORCE
	$(hash_inputs)
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.sha256
	$(call run_top,$(@D)/6_final,$(TOP_FLOW)/final.tcl)

# The top's stream merges the partitions' final layouts.
$(TOP_BUILD)/6_final_gds.sha256: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/stream_gds.sh \
  build/corsica_bank/6_final.gds build/corsica_alloc/6_final.gds FORCE
	$(hash_inputs)
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.sha256
	$(TOP_FLOW)/stream_gds.sh $(TOP_BUILD)/6_final.odb $@
