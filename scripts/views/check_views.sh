#!/bin/bash
views=${1:-build/views}
check_dir=${2:-build/checks/views}
here=$(dirname "$0")
kit=$FLOW_HOME/platforms/ihp-sg13g2
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-2}"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
status=0

mkdir -p "$check_dir"
rm -f "$check_dir"/*.log "$check_dir"/ports.txt
export VIEWS_DIR=$views CHECK_DIR=$check_dir

# Runs one reader into its own log. A non-zero exit, a FAIL line, or an
# error or warning that is not listed as expected fails the view.
run() {
    local name=$1 expected=$2
    shift 2
    local log=$check_dir/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    local problems
    problems=$(grep -v "^FAIL" "$log" | grep -iE "error|warning" | grep -vE "${expected:-^$}")
    if [ $code -eq 0 ] && [ -z "$problems" ] && ! grep -q "^FAIL" "$log"; then
        grep -vE "^\[INFO|^$|${expected:-^$}" "$log"
        return
    fi
    status=1
    grep "^FAIL" "$log"
    if [ -n "$problems" ]; then
        echo "$problems" | head -3 | sed "s/^/FAIL $name: /"
    elif ! grep -q "^FAIL" "$log"; then
        echo "FAIL $name: exit code $code, see $log"
    fi
}

# files
for file in isdbt_sync.gds isdbt_sync.lef isdbt_sync.v isdbt_sync_power.v \
    isdbt_sync_slow.spef isdbt_sync_typ.spef isdbt_sync_fast.spef \
    isdbt_sync_func.sdc isdbt_sync_shift.sdc; do
    [ -s "$views/$file" ] || { echo "FAIL $file missing or empty"; status=1; }
done
for corner in $corners; do
    [ -s "$views/isdbt_sync_$corner.lib" ] || { echo "FAIL isdbt_sync_$corner.lib missing or empty"; status=1; }
done

# netlists, SPEF and SDC against the kit's LEF and Liberty
run netlist_func "" env MODE=func $openroad "$here/read_netlist.tcl"
run netlist_shift "" env MODE=shift $openroad "$here/read_netlist.tcl"
run power_netlist "ORD-2011" $openroad "$here/read_power_netlist.tcl"

# abstract and models as a macro in OpenROAD
if [ -s "$check_dir/ports.txt" ]; then
    run abstract "ORD-2011" $openroad "$here/read_abstract.tcl"
else
    echo "FAIL abstract not read, because the netlist gave no ports"
    status=1
fi

# models in OpenSTA and Yosys
for corner in $corners; do
    library=$views/isdbt_sync_$corner.lib
    [ -s "$library" ] || continue
    run "sta_$corner" "" env LIBRARY="$library" sta -no_init -no_splash -exit "$here/read_model.tcl"
    run "yosys_$corner" "" yosys -q -p "read_liberty -lib $library; read_verilog $here/wrapper.v; hierarchy -check -top views_top"
done
run yosys_netlist "" yosys -q -p "read_liberty -lib $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    read_liberty -lib $kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; \
    read_verilog $views/isdbt_sync.v; hierarchy -check -top isdbt_sync"

# Each corner's model is written in its own session. A fast model that
# shares a session with the slow Liberty takes the slow clock to output.
latest=$(for corner in $corners; do
    sed -n "s/^model isdbt_sync_$corner: .* to \([0-9.]*\) ns$/\1/p" "$check_dir/sta_$corner.log" 2>/dev/null
done)
if [ "$(echo $latest | wc -w)" -eq 3 ] && ! echo $latest | awk '{exit !($1 > $2 && $2 > $3)}'; then
    echo "FAIL liberty clock to output does not fall from slow to typ to fast: $latest ns"
    status=1
fi

# layout
run gds "" klayout -zz -r "$here/read_gds.py"

if [ $status -eq 0 ]; then
    echo "every view in $views was read back"
fi
exit $status
