# ----------------------------------------------------------------------
# eco.mk    Scan output ECO on the routed top
# ----------------------------------------------------------------------

ECO_SOURCES      = $(BUILD)/eco/src
ECO_SDC          = $(CURDIR)/$(ECO_SOURCES)/constraints/sd_top.sdc
ECO_GATE_CELL    = AND2x2_ASAP7_75t_L
TOP_ECO_RESULTS  = $(TOP_WORK)/results/asap7/sd_top/eco

.PHONY: eco-sources top-eco-synth top-eco-scan

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------
# The RTL, constraints and tests of the base stay as they are. The ECO's
# own versions are these copies with the patches in eco/ applied.
eco-sources:
	bash eco/sources.sh $(ECO_SOURCES)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The patched top is synthesized with the base's script and settings, in
# a variant of its own. Only its netlist is used, as the reference of the
# comparison with the ECO's layout.
TOP_ECO_RTL          = $(CURDIR)/$(ECO_SOURCES)/rtl/sd_top.sv
TOP_ECO_SYNTH_RESULTS = $(TOP_WORK)/results/asap7/sd_top/eco_synth

top-eco-synth: eco-sources top-views
	rm -rf $(TOP_ECO_SYNTH_RESULTS) $(TOP_WORK)/logs/asap7/sd_top/eco_synth \
	  $(TOP_WORK)/reports/asap7/sd_top/eco_synth $(TOP_WORK)/objects/asap7/sd_top/eco_synth
	base=$$($(TOP_FLOW) -s --no-print-directory print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p'); \
	files=$$(for file in $$base; do \
	  [[ $$file == */rtl/sd_top.sv ]] && echo $(TOP_ECO_RTL) || echo $$file; done); \
	grep -qx '$(TOP_ECO_RTL)' <<< "$$files" || { echo "eco: rtl/sd_top.sv is not among the top's sources"; exit 1; }; \
	$(TOP_FLOW) FLOW_VARIANT=eco_synth SDC_FILE=$(ECO_SDC) TIMING_SDC=$(ECO_SDC) \
	  VERILOG_FILES="$$(echo $$files)" $(TOP_ECO_SYNTH_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# The routed top is copied into the eco variant, which then gets its own
# final report and GDS.
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco SDC_FILE=$(ECO_SDC) TIMING_SDC=$(ECO_SDC) \
                 ECO_GATE_CELL=$(ECO_GATE_CELL)

top-eco-scan: eco-sources
	rm -rf $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/sd_top/eco $(TOP_WORK)/reports/asap7/sd_top/eco \
	  $(TOP_WORK)/objects/asap7/sd_top/eco
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_0_base.spef
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/scan_out_gates.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO_FLOW) do-6_report do-gds
