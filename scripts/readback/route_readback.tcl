# ----------------------------------------------------------------------
# route_readback.tcl    First router pass on a routed database
# ----------------------------------------------------------------------
# Runs the detailed router on a database that is already routed, with the
# arguments of the flow's route stage and no edit, and writes the
# violations that its first passes read in that wiring.
#
#   THREADS=7 DB=build/sd_top/results/asap7/sd_top/base/5_2_route.odb \
#   OUT=build/readback/top/drc.rpt openroad -exit -no_init scripts/readback/route_readback.tcl

set_thread_count $::env(THREADS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(DB)

# A final database holds fill, which the base's router never saw.
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
utl::info FLW 990 "readback: $fill fill cells taken out"

detailed_route -output_drc $::env(OUT) -drc_report_iter_step 1 -droute_end_iter 1 -verbose 1
