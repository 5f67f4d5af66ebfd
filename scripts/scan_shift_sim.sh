#!/usr/bin/env bash
# usage: [DAMAGE=tests/cases/scan_CASE.tcl] scripts/scan_shift_sim.sh LEVEL [DATABASE [CHAIN_FILE]]
set -uo pipefail

level=${1:-}
build=${BUILD:-build}
database=${2:-$build/$level/5_2_scan.odb}
chain_file=${3:-$(dirname "$database")/scan_chains.tsv}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
damage=${DAMAGE:-}
out=${SCAN_SIM_DIR:-$build/scan/sim/$level-$(basename "$database" .odb)${damage:+-$(basename "$damage" .tcl)}}
started=$(date +%s)

fail() {
  echo "FAIL  scan shift $level: $*"
  exit 1
}

case $level in
  spm_partition | spm_top) ;;
  *) fail "level must be spm_partition or spm_top" ;;
esac
for tool in openroad tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$chain_file" tb/cells/ICGx1_ASAP7_75t_L.sv $damage; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"

# netlist and cell types of one database
# $1 database, $2 name, $3 damage script or nothing
write_netlist() {
  DAMAGE=${3:-} DATABASE=$1 NETLIST=$out/$2.v CELL_KINDS=$out/$2.kinds \
    timeout 600 openroad -no_splash -exit scripts/scan/write_netlist.tcl > "$out/$2.netlist.log" 2>&1 \
    || fail "write_verilog of $1 failed (see $out/$2.netlist.log)"
  [ -s "$out/$2.v" ] || fail "no netlist was written from $1"
}

# flop count and inversion of each chain, from the stitch stage's chain file
# $1 chain file, $2 first chain number
chain_figures() {
  awk -F '\t' -v base="$2" '
    NR == 1 { next }
    NF != 6 { print "bad line " NR > "/dev/stderr"; exit 1 }
    { length_of[$1] += ($3 == "flop"); inverted[$1] = (inverted[$1] + $6) % 2; if ($1 > last) last = $1 }
    END { for (chain = 0; chain <= last; chain++) print chain + base, length_of[chain] + 0, inverted[chain] + 0 }
  ' "$1"
}

write_netlist "$database" dut "$damage"
chain_figures "$chain_file" 0 > "$out/chains.txt" || fail "$chain_file has a line the simulation cannot read"
sources=("$out/dut.v")
kinds=("$out/dut.kinds")

# The top's partition chains run through the partition netlist, so its own chain figures give their lengths.
if [ "$level" = spm_top ]; then
  partition_database=${PARTITION_DATABASE:-$build/spm_partition/5_2_scan.odb}
  partition_chains=${PARTITION_CHAINS:-$(dirname "$partition_database")/scan_chains.tsv}
  for file in "$partition_database" "$partition_chains"; do
    [ -f "$file" ] || fail "$file is missing"
  done
  write_netlist "$partition_database" partition
  for partition in 0 1 2 3 4 5 6 7; do
    chain_figures "$partition_chains" $((8 + 8 * partition)) >> "$out/chains.txt" \
      || fail "$partition_chains has a line the simulation cannot read"
  done
  sources+=("$out/partition.v")
  kinds+=("$out/partition.kinds")
fi

# cell models
# Standard cells are modelled from their Liberty functions. The clock gate and the macros have models of their own.
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for tag in L R SL; do
    liberty+=("$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*)
  done
done
cat "${kinds[@]}" | sort -u > "$out/kinds.txt"
awk '$1 == "cell" && $2 !~ /^ICG/ { print $2 }' "$out/kinds.txt" > "$out/cells.txt"
# Every clock gate of the kit behaves as ICGx1 does: a latch on the low phase of CLK that holds ENA | SE,
# ANDed with CLK. Repair may size a gate up (ICGx8DC, say), so each size in the netlist gets the ICGx1
# model under its own name, once its Liberty declares the same pre-control latch and the same four pins.
if grep -q '^cell ICG' "$out/kinds.txt"; then
  : > "$out/clock_gates.v"
  for gate in $(awk '$1 == "cell" && $2 ~ /^ICG/ { print $2 }' "$out/kinds.txt"); do
    definition=$(cat "${liberty[@]}" 2>/dev/null | awk -v name="$gate" '
      $0 ~ "cell \\(" name "\\)" { inside = 1; next }
      inside && /^  cell \(/ { exit }
      inside { print }')
    [ -n "$definition" ] || fail "clock gate $gate is in no Liberty file"
    grep -q 'clock_gating_integrated_cell : latch_posedge_precontrol;' <<< "$definition" \
      || fail "clock gate $gate is no pre-control latch gate, and the ICGx1 model does not serve it"
    for pin in CLK ENA SE GCLK; do
      grep -q "pin ($pin)" <<< "$definition" || fail "clock gate $gate has no pin $pin"
    done
    sed "s/^module ICGx1_ASAP7_75t_L /module $gate /" tb/cells/ICGx1_ASAP7_75t_L.sv >> "$out/clock_gates.v"
  done
  sources+=("$out/clock_gates.v")
fi
timeout 300 tclsh scripts/scan/cell_models.tcl "$out/cells.v" "$out/cells.txt" "${liberty[@]}" > "$out/cells.log" 2>&1 \
  || fail "cell models could not be made: $(tail -n 1 "$out/cells.log")"
sources+=("$out/cells.v")
awk '$1 == "empty" { print "module " $2 " ();\nendmodule" }' "$out/kinds.txt" > "$out/empty.v"
sources+=("$out/empty.v")
for block in $(awk '$1 == "block" { print $2 }' "$out/kinds.txt"); do
  if [ "$block" = spm_partition ]; then
    continue
  fi
  [ -f "tb/macros/$block.sv" ] || fail "macro $block has no model in tb/macros"
  sources+=("tb/macros/$block.sv")
done

# bench parameters
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -gt 0 ] || fail "no chain in $chain_file"
{
  echo "localparam int CHAINS = $chains;"
  echo "function automatic int chain_length(input int chain);"
  echo "  case (chain)"
  awk '{ print "    " $1 ": return " $2 ";" }' "$out/chains.txt"
  echo "    default: return 0;"
  echo "  endcase"
  echo "endfunction"
  echo "localparam logic [CHAINS-1:0] INVERTED = $chains'b$(awk '{ print $3 }' "$out/chains.txt" | tac | paste -sd '');"
} > "$out/scan_chains.svh"

# DUT with every port that the shift leaves alone tied low
awk -v top="$level" '
  $1 == "module" && $2 == top { inside = 1; next }
  inside && /^ *(input|output|inout) / {
    name = $NF
    sub(/;$/, "", name)
    ports[++count] = name
    direction[name] = $1
  }
  inside && /^endmodule/ { exit }
  END {
    if (count == 0) exit 1
    print top " dut ("
    for (i = 1; i <= count; i++) {
      name = ports[i]
      if (name == "clk" || name == "ring_clk" || name == "scan_in" || name == "scan_out") value = name
      else if (name == "scan_en" || name == "test_mode" || name == "rst_n" || name == "ring_rst_n") value = "1'\''b1"
      else if (direction[name] == "input") value = "'\''0"
      else value = ""
      printf "  .%s(%s)%s\n", name, value, (i < count ? "," : "")
    }
    print ");"
  }
' "$out/dut.v" > "$out/scan_dut.svh" || fail "no port list for $level in its netlist"

# compile and shift
timeout 1200 iverilog -g2012 -o "$out/shift.vvp" -I "$out" -s scan_shift_tb scripts/scan/scan_shift_tb.sv "${sources[@]}" \
  > "$out/compile.log" 2>&1 || fail "iverilog failed: $(grep -m 1 -iE 'error|sorry' "$out/compile.log")"
timeout 1800 vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1
status=$?
[ $status = 124 ] && fail "the simulation timed out"
# every chain of a partition, only the broken ones of the top
if [ "$chains" -le 8 ]; then
  grep -E '^chain [0-9]+: ' "$out/shift.log"
else
  grep -E '^chain [0-9]+: .* [1-9][0-9]* wrong$' "$out/shift.log" | head -n 20
fi
result=$(grep -E '^SHIFT RESULT ' "$out/shift.log" | tail -n 1)
[ -n "$result" ] || fail "the simulation ended without its result (exit $status, see $out/shift.log)"
seconds=$(($(date +%s) - started))
failed=$(sed -E 's/.* failed=([0-9]+).*/\1/' <<< "$result")
figures=$(sed -E 's/^SHIFT RESULT chains=([0-9]+) flops=([0-9]+) cycles=([0-9]+) .*/\1 chains, \2 flops, \3 shifts/' <<< "$result")
if [ "$failed" = 0 ] && [ "$chains" -gt 0 ]; then
  echo "PASS  scan shift $level: $figures, every chain intact ($seconds s)"
  exit 0
fi
broken=$(awk '/^chain [0-9]+: .* [0-9]+ wrong$/ && $(NF - 1) != 0 { sub(":", "", $2); print $2 }' "$out/shift.log" | paste -sd ' ')
echo "FAIL  scan shift $level: chain ${broken:-?} broken, $failed of $figures ($seconds s, see $out/shift.log)"
exit 1
