set -e

# The build folder must lie inside this tree. In a checkout it is a link to
# the shared build, whose synthesis and final database this must never replace.
case "$(realpath build)" in
  "$(pwd -P)"/*) ;;
  *) echo "synthesize: build lies outside $(pwd -P), so it is not a copy" >&2; exit 1 ;;
esac

# The crossings and structure checks need only a linked netlist, so the
# floorplan database stands in for the final one. It is taken after the scan
# swap, because without scan flops the crossings check also searches the
# shift mode, where the reset crossing has no entry.
make floorplan NUM_CORES=2

# LEVEL in the environment chooses the grade, for make too
level=${LEVEL:-scrb}
cp --remove-destination build/$level/orfs/results/asap7/scrb/base/2_1_floorplan.odb build/$level/final/6_final.odb
