#!/usr/bin/env bash
# Equivalence of a level's layout netlist with its RTL
set -euo pipefail

: "${DESIGN:?}" "${THREADS:?}" "${PLATFORM_DIR:?}"

design_file=designs/$DESIGN.json
lib_dir=$PLATFORM_DIR/lib/NLDM

write_netlist() {
  local database=$1 netlist=$2
  [[ -f $database ]] || { echo "equiv: no layout database $database"; exit 5; }
  mkdir -p "$(dirname "$netlist")"
  local script=$netlist.tcl
  # Physical-only cells (taps, fill, decap) carry no logic and stay out
  cat > "$script" <<EOF
source flow/$DESIGN/setup.tcl
foreach lef \$lef_files {
  read_lef \$lef
}
read_db $database

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  laypnr -no_splash -threads "$THREADS" -exit "$script" > "$netlist.log" 2>&1 \
    || { tail -20 "$netlist.log"; exit 5; }
  grep -E '^wrote ' "$netlist.log"
}

# The scan outputs read the stitched chains, which the RTL ties off. In
# functional mode (scan enable held at 0) nothing else depends on the chains,
# so the ports leave both designs.
drop_outputs() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(');')
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, listed = re.subn(r',\s*\b%s\b(?=\s*[,)]|\s*$)' % port, '', header)
    if not listed:
        header, listed = re.subn(r'\(\s*\b%s\b\s*,' % port, '(', header)
    body, declared = re.subn(r'^(\s*)output\b(.*\b%s\s*;)' % port, r'\1wire\2', body, count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit('equiv: the netlist has no output %s' % port)
open(target, 'w').write(header + body)
EOF
}

prove() {
  : "${RTL:?}" "${MACRO_LIBS:?}" "${EQUIV_HINTS:?}"
  local netlist=$1
  local work
  work=$(realpath -m "$2")
  local hints
  hints=$(realpath -m "$EQUIV_HINTS")
  local remove_ports=(${EQUIV_REMOVE_PORTS:-})
  local started=$SECONDS

  [[ -f $netlist ]] || { echo "equiv: no netlist $netlist"; exit 5; }
  [[ -f $hints/hints.lec ]] || { echo "equiv: synthesis kept no stages in $hints"; exit 5; }

  # The checker refuses inputs inside its working folder and any path
  # through a symbolic link, so it runs in the resolved folder with its
  # inputs one level down.
  rm -rf "$work/in"
  mkdir -p "$work/in"
  rm -f "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out

  local cell_libs=()
  for flavor in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      cell_libs+=("$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz)
    done
    cell_libs+=("$lib_dir"/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib)
  done
  local libs=()
  for lib in "${cell_libs[@]}" $MACRO_LIBS; do
    libs+=("$(realpath "$lib")")
  done

  # Reference: the RTL flat in word-level cells, with the macros as boxes
  local ref_args=(--top "$DESIGN" -o "$work/in/ref.v" --findings "$work/ref_findings.txt")
  for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
  done
  for port in "${remove_ports[@]}"; do
    ref_args+=(--remove-port "$port")
  done
  gatesyn ref "${ref_args[@]}" $RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

  drop_outputs "$netlist" "$work/in/netlist.v" "${remove_ports[@]}"

  # Every clock of the level, and its reset held at its active level
  local reset_port reset_level clocks
  read -r reset_port reset_level clocks < <(python3 - "$design_file" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
reset = design["reset"]
clocks = ", ".join(repr(clock["port"]) for clock in design["clocks"])
print(reset["port"], 0 if reset["active"] == "low" else 1, clocks)
EOF
)

  # Registers are free rather than paired because layout repair may rebuild
  # a register's cone. The stages of synthesis guide the search and prove
  # nothing by themselves; without them the proof found no answer in ten
  # minutes.
  local quoted_libs
  quoted_libs=$(printf "'%s', " "${libs[@]}")
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted_libs%, }]
mode: replace
reset: {$reset_port: $reset_level}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {${EQUIV_CONSTANTS:-}}
hints: ['$hints']
threads: $THREADS
budget_wall_s: ${EQUIV_WALL:-300}
report_json: report.json
log_file: eqcheck.log
EOF

  # The checker's exit is passed on: 0 equivalent, 1 not equivalent, 2 no
  # answer (a real difference can end there too), 3 and above a refused input.
  local status=0
  (cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
  grep -E 'Verdict:|diagnosis:|Found difference for' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' || true
  echo "equiv: $DESIGN $(basename "$netlist") exit $status after $((SECONDS - started)) s, report in $work"
  return $status
}

case ${1:-} in
  netlist)
    write_netlist "$(realpath -m "$2")" "$(realpath -m "$3")"
    ;;
  prove)
    prove "$2" "$3"
    ;;
  *)
    echo "usage: tools/equiv.sh netlist DATABASE NETLIST | prove NETLIST FOLDER"
    exit 5
    ;;
esac
