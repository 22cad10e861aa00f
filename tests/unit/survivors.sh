#!/bin/sh
# With --mutated, each test runs on a copy of rtl/ with one surviving mutant applied, and must fail.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_survivors}
models="$root/sim/fakeregfile_64x64.v $root/sim/fakeregfile_128x64.v $root/sim/fakeram_256x128.v \
  $here/frlrx/kit_cells.sv"
verilate="verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style"

# run_test RTL LABEL TEST: builds and runs one test under build/LABEL, and prints PASS or FAIL
run_test() {
  rtl=$1
  obj=$build/$2/$3
  mkdir -p "$obj"
  case $3 in
    pins_hold | pins_hunt | pins_window)
      bench=$build/$2/pins
      if [ "$pins_built" != "$2" ]; then
        $verilate --timescale 1ns/1ps --top-module frl_lane_pins_tb -Mdir "$bench" "$rtl"/lib/*.sv "$rtl"/lane/*.sv \
          $models "$here/frl_lane/frl_lane_pins_tb.sv" > "$bench.log" 2>&1 || { echo "FAIL $3: build, see $bench.log"; return; }
        pins_built=$2
      fi
      "$bench/Vfrl_lane_pins_tb" "+test=${3#pins_}" +period_ns=1.0 > "$obj/run.log" 2>&1 || true
      passed="BENCH PASS" ;;
    lane_regs)
      $verilate --timescale 1ps/1ps --top-module tb_lane_regs -Mdir "$obj" "$rtl"/lane/lane_regs.sv "$rtl"/lane/lane_counter*.sv \
        "$rtl/lib/sync_bit.sv" "$here/frl_lane/tb_lane_regs.sv" > "$obj/build.log" 2>&1 || { echo "FAIL $3: build, see $obj/build.log"; return; }
      "$obj/Vtb_lane_regs" > "$obj/run.log" 2>&1 || true
      passed="PASS" ;;
    event_counter | port_merge | port_deskew)
      $verilate --timescale 1ns/1ps --top-module "$3_tb" -Mdir "$obj" "$rtl/lib/clock_gate.sv" "$rtl/top/$3.sv" \
        "$here/frlrx/kit_cells.sv" "$here/frlrx/$3_tb.sv" > "$obj/build.log" 2>&1 || { echo "FAIL $3: build, see $obj/build.log"; return; }
      "$obj/V$3_tb" > "$obj/run.log" 2>&1 || true
      passed="PASS" ;;
  esac
  if grep -q "^$passed" "$obj/run.log" && ! grep -q -E "BENCH FAIL|^FAIL|%Error" "$obj/run.log"; then
    echo "PASS $3"
  else
    echo "FAIL $3, see $obj/run.log"
  fi
}

# mutate NAME RTL_DIR: applies one mutant, as sign-off's report describes it, to a copy of rtl/
mutate() {
  lane=$2/lane
  case $1 in
    eb_write_enable)
      sed -i "s/wen <= word_valid && !full;/wen <= 1'b1;/" "$lane/lane_eb_write.sv" ;;
    offset_enable)
      sed -i "s/end else if (lane_status\[0\]) begin/end else if (!lane_status[0]) begin/" "$lane/lane_regs.sv" ;;
    uncorrectable_full)
      sed -e "s/^module lane_counter /module lane_counter_full /" -e "s/assign high_full = &high_q;/assign high_full = 1'b1;/" \
        "$lane/lane_counter.sv" > "$lane/lane_counter_full.sv"
      sed -i "s/lane_counter #(.INC_WIDTH(3)) u_uncorrectable/lane_counter_full #(.INC_WIDTH(3)) u_uncorrectable/" "$lane/lane_regs.sv" ;;
    ltp_count_wrap)
      sed -e "s/^module lane_counter /module lane_counter_wrap /" -e "s/      low_q <= 8'hFF;/      low_q <= 8'hFF;\n      high_q <= high_next_q;/" \
        "$lane/lane_counter.sv" > "$lane/lane_counter_wrap.sv"
      sed -i "s/lane_counter #(.INC_WIDTH(8)) u_ltp_count/lane_counter_wrap #(.INC_WIDTH(8)) u_ltp_count/" "$lane/lane_regs.sv" ;;
    marker_misses_bit10)
      sed -i "s/      count <= next_count;/      count <= next_count \& ~32'h400;/" "$2/top/event_counter.sv" ;;
    merge_lane3_valid)
      sed -i "s/lane_valid == 4'hF/(lane_valid | 4'h8) == 4'hF/" "$2/top/port_merge.sv" ;;
    window_start)
      sed -i -e "s/^\( *\)end else if (good_a_q \&\& good_b_q) begin$/&\n\1  window_words_q <= window_words_q | 5'd2;/" \
        -e "s/^            window_words_q <= 5'd0;$/            window_words_q <= 5'd2;/" "$lane/lane_align.sv" ;;
    deskew_any_sr)
      sed -i "s/assign any_sr = |is_sr_q;/assign any_sr = 1'b0;/" "$2/top/port_deskew.sv" ;;
  esac
}

mkdir -p "$build"
pins_built=
status=0
if [ "$1" = "--mutated" ]; then
  for pair in eb_write_enable:pins_hold offset_enable:pins_hunt uncorrectable_full:pins_hold \
      ltp_count_wrap:lane_regs marker_misses_bit10:event_counter merge_lane3_valid:port_merge \
      window_start:pins_window deskew_any_sr:port_deskew; do
    name=${pair%%:*}
    test=${pair#*:}
    copy=$build/$name/rtl
    rm -rf "$copy"
    mkdir -p "$build/$name"
    cp -r "$root/rtl" "$copy"
    mutate "$name" "$copy"
    if diff -r -q "$root/rtl" "$copy" > /dev/null; then
      echo "FAIL $name: the mutation did not apply"
      status=1
      continue
    fi
    result=$(run_test "$copy" "$name" "$test")
    case $result in
      "FAIL $test, see"*) echo "caught $name by $test" ;;
      *) echo "MISSED $name: $result"; status=1 ;;
    esac
  done
else
  for test in pins_hold pins_hunt pins_window lane_regs event_counter port_merge port_deskew; do
    run_test "$root/rtl" rtl "$test" > "$build/result"
    cat "$build/result"
    grep -q "^PASS" "$build/result" || status=1
  done
fi
exit $status
