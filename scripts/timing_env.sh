# Views and constraints of the flow, as the Makefile sets them, for scripts run outside make
top=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export FLOW_DIR=$top/flow
export LAYOUT_HOOKS=$top/tools/layout_hooks.tcl
export SDC_FUNC=$top/constraints/func.sdc
export SDC_SHIFT=$top/constraints/shift.sdc
export SDC_LANE_HOLD=$top/constraints/lane_hold.sdc
lib_dir=$PLATFORM_DIR/lib/NLDM
srams="fakeram_256x64 fakeram_256x128 fakeram7_64x256"
LIB_FILES=""
LIB_FILES_FAST=""
LEF_FILES="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
        SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        LIB_FILES="$LIB_FILES $lib_dir/asap7sc7p5t_$group"
        LIB_FILES_FAST="$LIB_FILES_FAST $lib_dir/asap7sc7p5t_${group/_SS_/_FF_}"
    done
done
case_tag() { case $1 in LVT) echo L;; RVT) echo R;; SLVT) echo SL;; esac; }
for vt in LVT RVT SLVT; do
    LEF_FILES="$LEF_FILES $PLATFORM_DIR/lef/asap7sc7p5t_28_$(case_tag $vt)_1x_220121a.lef"
done
for sram in $srams; do
    LIB_FILES="$LIB_FILES $lib_dir/$sram.lib"
    LIB_FILES_FAST="$LIB_FILES_FAST $lib_dir/$sram.lib"
    LEF_FILES="$LEF_FILES $PLATFORM_DIR/lef/$sram.lef"
done
export LIB_FILES="${LIB_FILES# }" LIB_FILES_FAST="${LIB_FILES_FAST# }" LEF_FILES
