#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh - prove a netlist equal to the RTL with eqcheck
# ============================================================================
#
# Usage: tools/eqcheck.sh WORK NETLIST SYNTH_DIR [scan]
#   WORK       folder of the job (created afresh; symbolic links resolved)
#   NETLIST    gate netlist of penkridge_cfr
#   SYNTH_DIR  folder of tools/synth.tcl's results (reference and stages)
#   scan       the netlist has stitched chains: scan_out is taken off both sides
# Environment: FLOW_HOME, EQCHECK_THREADS (4), EQCHECK_BUDGET (1800 s),
#              SYNTH_FILES (for the reference without scan_out),
#              EQCHECK_CLONED_GATES (refuse, or allow where the layout split a
#              clock gate into copies; a pass then names it).
set -euo pipefail

work=$1
netlist=$(readlink -f "$2")
synth=$(readlink -f "$3")
scan=${4:-}
here=$(dirname "$(readlink -f "$0")")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET:-1800}
cloned_gates=${EQCHECK_CLONED_GATES:-refuse}

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Inputs
cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/reference.findings" "$work/in/"
cp -r "$synth/stages" "$work/in/stages"
cp "$netlist" "$work/in/netlist.v"
hints="'in/stages'"

# With chains stitched, the scan outputs are compared on neither side.
if [ "$scan" = scan ]; then
    read -r -a sources <<<"$SYNTH_FILES"
    gatesyn ref --top penkridge_cfr --remove-port scan_out \
        $(for lib in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_* \
                     "$libs"/fake{regfile_128x64,ram7_256x32,regfile_64x64,ram7_64x28}.lib; do
              echo --lib "$lib"; done) \
        --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}"
    python3 "$here/drop_port.py" scan_out "$work/in/netlist.v"
fi

# Where the RTL leaves a value open (x, undriven, full_case or parallel_case),
# the netlist may take any value there.
golden_x=free
open=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings" || true)
if [ -n "$open" ]; then
    golden_x=dont_care
    echo "eqcheck.sh: the RTL leaves values open, so golden_x is dont_care:"
    echo "$open" | sed 's/^/    /'
fi

# Libraries: every flavour that repair may bring, then the memories
liberty=""
for lib in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_* \
           "$libs"/fake{regfile_128x64,ram7_256x32,regfile_64x64,ram7_64x28}.lib; do
    liberty="$liberty${liberty:+, }'$lib'"
done

sed -e "s|@LIBERTY@|$liberty|" \
    -e "s|@IGNORED@|'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL'|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@CLONED_GATES@|$cloned_gates|" \
    "$here/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status ($work)"
exit $status
