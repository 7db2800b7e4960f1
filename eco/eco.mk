# ----------------------------------------------------------------------
# eco.mk    Scan output ECO on the routed top
# ----------------------------------------------------------------------

ECO_SOURCES      = $(BUILD)/eco/src
ECO_SDC          = $(CURDIR)/$(ECO_SOURCES)/constraints/sd_top.sdc
ECO_GATE_CELL    = AND2x2_ASAP7_75t_L
TOP_ECO_RESULTS  = $(TOP_WORK)/results/asap7/sd_top/eco

.PHONY: eco-sources top-eco-scan

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------
# The constraints and tests of the base stay as they are. The ECO's own
# versions are these copies with the patches in eco/ applied.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/constraints $(ECO_SOURCES)/tests
	cp -r tb $(ECO_SOURCES)/
	cp -r tests/gate $(ECO_SOURCES)/tests/
	cp constraints/sd_top.sdc $(ECO_SOURCES)/constraints/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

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
