# ----------------------------------------------------------------------------
# eco.mk : configuration reset hold, an ECO on the routed top
# ----------------------------------------------------------------------------
# The frozen RTL and flow stay as they are. The patches in eco/ are applied
# to a copy of rtl/, and the ECO stage edits the frozen routed top.

ECO_BUILD   = build/eco
ECO_RTL     = $(ECO_BUILD)/rtl
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl synth-vostok_rdp_eco eco-vostok_rdp equivalence-vostok_rdp_eco check-xprop-vostok_rdp_eco \
        signoff-vostok_rdp_eco

# ============================================================================
# Patched RTL
# ============================================================================

$(ECO_BUILD)/stamps/rtl.sha: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(wildcard rtl/sim/*) $(ECO_PATCHES),$(ECO_RTL)/.patched)

$(ECO_RTL)/.patched: $(ECO_BUILD)/stamps/rtl.sha
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	@touch $@

eco-rtl: $(ECO_RTL)/.patched

ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL)/%,$(TOP_RTL))

# ============================================================================
# Synthesis of the patched top
# ============================================================================

# The same script and settings as the frozen top, on the patched copy
ECO_SYNTH = $(ECO_BUILD)/synth

synth-vostok_rdp_eco: $(ECO_SYNTH)/vostok_rdp.v

$(ECO_SYNTH)/vostok_rdp.v: $(ECO_RTL)/.patched $(TOP_SDC) tools/synth.tcl
	$(call tool_synthesize,vostok_rdp,$(TOP_SDC),$(ECO_TOP_RTL),$(ECO_SYNTH),$(TOP_SYNTH_ENV))

# ============================================================================
# ECO stage on the routed top
# ============================================================================

# The registers whose fan-in the patch changes, by RTL name. New registers
# are clocked from the leaf net of the register they sit beside.
ECO_REGISTERS       = u_cmd.cfg_hold_count* g_byte?*.u_ctrl.cfg_rst_n
ECO_CLOCK_NEIGHBOUR = u_cmd.csr_rst_q_n

ECO_LAYOUT = $(ECO_BUILD)/vostok_rdp
ECO_START  = $(TOP_FINAL)
ECO_CONES  = $(ECO_LAYOUT)/cones.tcl
ECO_FINAL  = $(ECO_LAYOUT)/vostok_rdp

ECO_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TOP_BLOCK_LEF)

$(ECO_CONES): $(ECO_SYNTH)/vostok_rdp.v flow/eco/cones.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco/cones.py $< --top vostok_rdp $(foreach lef,$(ECO_CELL_LEFS),--lef $(lef)) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') -o $@

# The frozen routed database has no rule here, so the ECO never starts a
# run of the frozen flow
$(ECO_FINAL).def: $(ECO_CONES) flow/eco/eco.tcl $(ECO_START).odb
	$(call top_script,flow/eco/eco.tcl,6_final,ECO_DIR=$(abspath $(ECO_LAYOUT)) \
	  ECO_CONES=$(abspath $(ECO_CONES)) ECO_CLOCK_NEIGHBOUR=$(ECO_CLOCK_NEIGHBOUR)) > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@cat $(ECO_LAYOUT)/figures.txt $(ECO_LAYOUT)/timing.txt

# The stage writes its database, netlist and parasitics with the DEF
$(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).def ;

# The partitions' layout is merged as the frozen flow merges it. The
# technology file names its LEFs relative to the DEF, so the ECO's copy
# names them by full path.
ECO_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(TOP_BLOCKS)/rdp_lane.gds
TOP_LYT       = $(TOP_BUILD)/objects/asap7/vostok_rdp/base/klayout.lyt

$(ECO_LAYOUT)/klayout.lyt: $(TOP_LYT)
	$(PYTHON) -c "import os, re, sys; base = os.path.dirname(os.path.abspath('$(TOP_RESULTS)/6_final.def')); \
	  text = open('$<').read(); \
	  sys.stdout.write(re.sub(r'<lef-files>([^<]+)</lef-files>', \
	    lambda m: '<lef-files>' + os.path.normpath(os.path.join(base, m.group(1))) + '</lef-files>', text))" > $@

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_LAYOUT)/klayout.lyt $(ECO_GDS_FILES)
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vostok_rdp -rd in_def=$(ECO_FINAL).def \
	  -rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/merge.log 2>&1 || { tail $(ECO_LAYOUT)/merge.log; exit 1; }
	@grep -h "orphan" $(ECO_LAYOUT)/merge.log

# Cells and nets that differ from the frozen layout
$(ECO_LAYOUT)/compare.txt: $(ECO_FINAL).def flow/eco/compare.py
	$(PYTHON) flow/eco/compare.py $(TOP_FINAL).def $(ECO_FINAL).def -o $@
	@cat $@

eco-vostok_rdp: $(ECO_FINAL).gds $(ECO_LAYOUT)/compare.txt

# ============================================================================
# Equivalence of the patched RTL with the ECO's netlist
# ============================================================================

# As ci-equivalence, on the top: the scan outputs are taken off both sides,
# scan_en is held at 0, and the partitions are black boxes
ECO_EQ     = $(ECO_BUILD)/equivalence
ECO_EQ_LIB = $(LANE_EQ_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(call eco_equivalence,NETLIST,FOLDER)
define eco_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	$(PYTHON) scripts/flow_strip_ports.py $(1) --top vostok_rdp --port scan_out -o $(2)/in/net.v
	$(call tool_reference_boxes,vostok_rdp,$(2)/in/ref.v,$(ECO_TOP_RTL),scan_out,$(ECO_EQ_LIB),rdp_lane) \
	  > $(2)/reference.log 2>&1 || { tail $(2)/reference.log; exit 1; }
	cp -r $(ECO_SYNTH)/stages $(2)/in/stages
	$(call tool_equivalence,$(2),vostok_rdp,$(ECO_EQ_LIB),core_clk csr_clk scan_clk)
endef

equivalence-vostok_rdp_eco: $(ECO_FINAL).def $(ECO_SYNTH)/vostok_rdp.v
	$(call eco_equivalence,$(ECO_FINAL).v,$(ECO_EQ))

# The frozen layout holds cfg_rst_n only as long as the CSR reset, so the
# proof must fail on its netlist
equivalence-vostok_rdp_eco-selftest: $(ECO_SYNTH)/vostok_rdp.v
	@if $(MAKE) --no-print-directory eco-equivalence-frozen > $(ECO_BUILD)/equivalence_selftest.log 2>&1; then \
	  tail -5 $(ECO_BUILD)/equivalence_selftest.log; echo "equivalence-vostok_rdp_eco-selftest: the frozen netlist passed"; exit 1; \
	elif grep -q "$(TOOL_EQUIVALENCE_DIFFERS)" $(ECO_BUILD)/equivalence_selftest.log; then \
	  grep -h "$(TOOL_EQUIVALENCE_DIFFERS)" $(ECO_BUILD)/equivalence_selftest.log | cut -c1-160; \
	  echo "equivalence-vostok_rdp_eco-selftest: the frozen netlist failed as expected"; \
	else tail -5 $(ECO_BUILD)/equivalence_selftest.log; \
	  echo "equivalence-vostok_rdp_eco-selftest: failed for another reason"; exit 1; fi

.PHONY: eco-equivalence-frozen equivalence-vostok_rdp_eco-selftest
eco-equivalence-frozen:
	$(call eco_equivalence,$(TOP_FINAL).v,$(ECO_BUILD)/equivalence_frozen)

# ============================================================================
# Four-state check and sign-off
# ============================================================================

check-xprop-vostok_rdp_eco: $(ECO_RTL)/.patched $(ECO_SYNTH)/vostok_rdp.v
	$(MAKE) --no-print-directory check-xprop XPROP_RTL_DIR=$(ECO_RTL) CHECK_BUILD=$(ECO_BUILD)/checks \
	  XPROP_NETLIST="$(LANE_SYNTH)/rdp_lane.v $(ECO_SYNTH)/vostok_rdp.v"

# Takes the partition's views and its own sign-off run as they are
signoff-vostok_rdp_eco: eco-vostok_rdp
	$(SIGNOFF) run signoff/vostok_rdp_eco.toml $(SIGNOFF_FLAGS) --out build/signoff_eco

# The configuration reset check of the frozen top, on the patched RTL
.PHONY: check-cfg-reset-vostok_rdp_eco
check-cfg-reset-vostok_rdp_eco: $(ECO_RTL)/.patched
	$(MAKE) --no-print-directory check-cfg-reset CFG_RESET_RTL=$(ECO_RTL) CHECK_BUILD=$(ECO_BUILD)/checks
