# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and antenna check
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_passes.tcl
load_stage 10_global_route

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The layers of global routing; M1 serves pin access
set_routing_layers -signal M2-M7 -clock M5-M7
file mkdir $build/reports

# Pin access, guides and track assignment, then the passes. The router's
# own limit is 64 passes; a run short of time passes fewer
# (DROUTE_ITERATIONS from make) and leaves the rest as violations.
detailed_route -single_step_dr \
  -output_drc           $build/reports/route_drc.rpt \
  -output_maze          $build/reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose              1
route_passes 1 14 $::env(DROUTE_ITERATIONS)

# The kit's technology LEF has no antenna rules, so no diode is inserted;
# the check still runs and reports what it finds
check_antennas -report_file $build/reports/antenna.rpt

save_stage 11_detail_route
