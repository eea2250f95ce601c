#!/bin/bash
# Trial E17a: the fix stage (flow/vole_fxm/eco_fix.tcl and eco_route.tcl, commit a65603b) on run
# T22's flavour-swapped database and its parasitics, as the make recipe runs it, at three
# threads. B is a copy of T22's build folder; D the trial's output folder.
cd /work/e17
B=/var/cache/vole-fxm/t22
D=/var/cache/vole-fxm/e17a
ENV="LEVEL_CONFIG=flow/vole_fxm/config.tcl FLOW_HOME=$FLOW_HOME MACROS=fakeram_256x64 PART_VIEWS=$B/fxm_part/views VOLE_DIR=$B/vole_fxm SDC_FILE=constraints/vole_fxm.sdc THREADS=3"
OR="openroad -no_init -no_splash -exit -threads 3"
env $ENV INPUT=$B/vole_fxm/route/eco_vt.odb SPEF=$B/vole_fxm/route/eco_after.spef REPORT_DIR=$D $OR -log $D/fix.log flow/vole_fxm/eco_fix.tcl || exit 1
[ -f $D/eco_placed.odb ] || { echo "nothing to mend"; exit 0; }
for try in 1 2 3 4; do
  env $ENV INPUT=$D/eco_placed.odb STOP_NETS=$D/stop_nets.txt REPORT_DIR=$D ROUTE_THREADS=3 $OR -log $D/eco_route_$try.log flow/vole_fxm/eco_route.tcl
  s=$?; [ $s -eq 0 ] && exit 0; [ $s -ne 3 ] && exit $s
done
exit 1
