#!/bin/bash
# usage: tests/cases/bench_faults.sh WORK_DIR [CASE...]

# Each case changes one line, either of the RTL that the bench is built from or of the copy of
# rtl/gcu.v that the bench reads at run time, and passes only when the run ends in BENCH FAIL with
# the expected message.
cases=(
  "admission_label|build|rtl/gcu_return.v|377|2'd1: rule = bound <= 9'd6;|2'd0: rule = bound <= 9'd6;|split_stall|admission: l1_rsp_ready 0, the decision table gives 1"
  "admission_limit|build|rtl/gcu_return.v|377|2'd1: rule = bound <= 9'd6;|2'd1: rule = bound <= 9'd7;|split_stall|8-cycle rule: write to word"
  "gap_refusal|build|rtl/gcu_return.v|124|l1_seen <= l1_rsp_valid;|l1_seen <= 1'b0;|zero_starve|beat refused in a burst"
  "stall_without_word|build|rtl/gcu_smem_wr.v|101|write_stall_q <= smem_wr_valid & !smem_wr_ready;|write_stall_q <= !smem_wr_ready;|write_ready_follows|8-cycle rule: write to word"
  "fill_by_cost|build|rtl/gcu_return.v|415|fill <= fill_known[7:0] - {7'd0, empty_pass} - {7'd0, buffer_pop};|fill <= fill_known[7:0] - {7'd0, buffer_pop};|stall_fill|stall_fill, 64-byte rows: .* words held through the stall"
  "finish_wrap|build|rtl/gcu_return.v|414|finish <= finish_step < finish_cap ? finish_step : finish_cap;|finish <= finish_step;|stall_wrap|8-cycle rule: write to word"
  "finish_drain|build|rtl/gcu_return.v|414|finish <= finish_step < finish_cap ? finish_step : finish_cap;|finish <= finish_step;|stall_drain|stall_drain, stall of [0-9]* cycles: the write port idled for [0-9]* edges in a row"
  "count_wrap|build|rtl/gcu_return.v|330|reg [9:0] outstanding [1:5];|reg [8:0] outstanding [1:5];|stall_uniform|stall_uniform: beat accepted with [0-9]* of the 128 staging entries free"
  "entry_age|build|rtl/gcu_coalescer.v|373|if (entry_age[i] != 2'd3)|if (entry_age[i] == 2'd3)|stall_merge|stall_merge, latency [0-9]*, [0-9]* lines in turn: beat accepted with [0-9]* of the 128 staging entries free"
  "depth_range|read|rtl/gcu.v|2|parameter WINDOW_LINES = 8|parameter WINDOW_LINES = 40|merge|WINDOW_LINES of rtl/gcu.v read as 40, outside 8 to 32"
  "depth_mismatch|read|rtl/gcu.v|2|parameter WINDOW_LINES = 8|parameter WINDOW_LINES = 9|merge|window edge: line .* requested 2 times, expected 1"
)

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 WORK_DIR [CASE...]"
  exit 2
fi
mkdir -p "$1" || exit 2
work=$(cd "$1" && pwd)
shift
wanted=" $* "
threads=4

# the kit's clock-gate cell, as a latch and an AND gate
cat > "$work/icg_model.v" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# same options as the sign-off bench build
build() {
  local rtl=$1
  local out=$2
  (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $threads \
    --top-module gcu_tb --Mdir "$out" -o bench -I"$root/model" -I"$root/tb" -I"$rtl" \
    rtl/macro_models/*.v "$work/icg_model.v" "$rtl"/*.v model/gcu_ref.sv tb/gcu_tb_l1.sv tb/gcu_tb_smem.sv \
    tb/gcu_tb.sv) > "$out.build.log" 2>&1
}

# copy FILE into DIR with line LINE changed from OLD to NEW, refusing a line that has moved
change_line() {
  local dir=$1 file=$2 line=$3 old=$4 new=$5
  mkdir -p "$dir/$(dirname "$file")"
  if [ "$(sed -n "${line}p" "$root/$file" | sed 's/^ *//')" != "$old" ]; then
    echo "line $line of $file is no longer '$old'"
    return 1
  fi
  awk -v line="$line" -v old="$old" -v new="$new" \
    'NR == line { i = index($0, old); $0 = substr($0, 1, i - 1) new substr($0, i + length(old)) } { print }' \
    "$root/$file" > "$dir/$file"
}

status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name kind file line old new run expected <<< "$entry"
  if [ "$wanted" != "  " ] && [[ "$wanted" != *" $name "* ]]; then
    continue
  fi
  case_dir="$work/$name"
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if ! change_line "$case_dir" "$file" "$line" "$old" "$new"; then
    echo "FAIL $name: the faulty input could not be made"
    status=1
    continue
  fi

  # an RTL change needs its own build, a changed rtl/gcu.v is read from the run directory
  if [ "$kind" = build ]; then
    cp -n "$root"/rtl/*.v "$case_dir/rtl/"
    binary="$case_dir/obj/bench"
    build "$case_dir/rtl" "$case_dir/obj"
    run_dir=$root
  else
    binary="$work/unchanged/bench"
    if [ ! -x "$binary" ]; then
      build "$root/rtl" "$work/unchanged"
    fi
    run_dir=$case_dir
  fi
  if [ ! -x "$binary" ]; then
    echo "FAIL $name: the bench did not build, see the build log in $work"
    status=1
    continue
  fi

  (cd "$run_dir" && "$binary" +verilator+seed+1 +test="$run" +period_ns=1) > "$case_dir/run.log" 2>&1
  if grep -q "^BENCH PASS" "$case_dir/run.log"; then
    echo "FAIL $name: +test=$run passed with $file line $line changed"
    status=1
  elif ! grep -q "^BENCH FAIL at edge [0-9]*: $expected" "$case_dir/run.log"; then
    echo "FAIL $name: +test=$run failed for another reason, see $case_dir/run.log"
    status=1
  else
    echo "PASS $name: $(grep -m1 "^BENCH FAIL at edge [0-9]*: $expected" "$case_dir/run.log")"
  fi
done
exit $status
