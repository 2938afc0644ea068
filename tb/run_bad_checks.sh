#!/usr/bin/env bash
# Show that every testbench check fails on a deliberately bad expectation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
jobs=${1:-2}

# Case, plusargs, and the checks that each run must see failing
plan=(
  "night|+bad=core_offset,tap_duplicate,tap_continuity,pin_tap,latency_constant,latency_limit,latency_limit_delay15,trig_eye,register_setup,links_up_at_start,core_access_ok,no_host_hang,core_fails_count,case_files,output_files,frame_preamble,frame_fcs,frame_type,frame_tx_error,tx_events_count,hram_model_errors,readout_drained,readout_registers|core_offset tap_duplicate tap_continuity pin_tap latency_constant latency_limit latency_limit_delay15 trig_eye register_setup links_up_at_start core_access_ok no_host_hang core_fails_count case_files output_files frame_preamble frame_fcs frame_type frame_tx_error tx_events_count hram_model_errors readout_drained readout_registers"
  "night|+expect_latency_bins=0|latency_expected"
  "night|+bad=arrival_expected,arrival_register|arrival_expected arrival_register"
  "night|+expect_pin_stages=9|pin_tap"
  "night|+max_bins=3000|run_time"
  "night|+probes +bad=timeout_edge,timeout_next_access,first_cycle_core,first_cycle_sys,first_cycle_sys_core,sys_reset_asserted,sys_reset_no_ack,stop_core_reset,down_access_error,sys_port_answers,settings_survive,stop_write_window,stop_write_error,stop_write_void|timeout_edge timeout_next_access first_cycle_core first_cycle_sys first_cycle_sys_core sys_reset_asserted sys_reset_no_ack stop_core_reset down_access_error sys_port_answers settings_survive stop_write_window stop_write_error stop_write_void"
  "night|+host_traffic +bad=background_scratch,background_core_read|background_scratch background_core_read"
  "pull_board|+bad=pull_masked_1us,pull_mask_held,pull_others_unmasked,return_realign,return_no_host_action|pull_masked_1us pull_mask_held pull_others_unmasked return_realign return_no_host_action"
  "mark_move|+bad=mark_down,mark_masked|mark_down mark_masked"
  "relock|+bad=stop_trig_zero,stop_busy_one,stop_access,stop_next_access,settings_survive,pin_idle|stop_trig_zero stop_busy_one stop_access stop_next_access settings_survive pin_idle"
  "reset_access|+bad=read_check,schedule_write,sys_reset_core_undisturbed,sys_reset_no_ack,down_access_error|read_check schedule_write sys_reset_core_undisturbed sys_reset_no_ack down_access_error"
  "pin_offsets|+bad=offset_tap|offset_tap"
  "drift_hold|+bad=drift_hold|drift_hold"
  "drift_retrain|+bad=drift_retrain|drift_retrain"
  "frames_eth|+eth_host +bad=reply_format|reply_format"
  "server_stall|+bad=busy_level,pause_holds|busy_level pause_holds"
  "resets_mid_traffic|+sys_reset_force +bad=first_cycle_hram,hram_reset_alone,rx_reset_asserted,first_cycle_rx,rx_reset_alone|first_cycle_hram hram_reset_alone rx_reset_asserted first_cycle_rx rx_reset_alone"
  "stop_after_sync|+bad=held_request,held_acc_zero,held_led_reset,held_trig_zero,held_busy_one,stop_start_state,stop_status_down|held_request held_acc_zero held_led_reset held_trig_zero held_busy_one stop_start_state stop_status_down"
  "relock_near_mark|+bad=relock_lead|relock_lead"
)

tb/build_sim.sh > /dev/null || { echo "run_bad_checks: FAIL: build failed"; exit 1; }
tb/build_sim.sh --eth > /dev/null || { echo "run_bad_checks: FAIL: Ethernet-host build failed"; exit 1; }
mkdir -p build/sim/bad
: > build/sim/bad/list
index=0
for entry in "${plan[@]}"; do
  index=$((index + 1))
  echo "bad$index|$entry" >> build/sim/bad/list
done

run_one() {
  IFS='|' read -r tag name args checks <<< "$1"
  # shellcheck disable=SC2086
  SECTOR_TB_TAG=bad_$tag tb/run_case.sh "$name" $args > "build/sim/bad/$tag.log" 2>&1
  status=$?
  for check in $checks; do
    failed=$(awk -v c="$check" '$1 == "[tb]" && $2 == c {print $4}' "build/sim/bad/$tag.log" | tail -1)
    if [ "$status" -ne 0 ] && [ -n "$failed" ] && [ "$failed" -gt 0 ]; then
      echo "run_bad_checks: $check fails as it should on $name $args ($failed failures)"
    else
      echo "run_bad_checks: FAIL: $check did not fail on $name $args"
    fi
  done
}
export -f run_one
tr '\n' '\0' < build/sim/bad/list | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} | tee build/sim/bad/result.txt

# Event frame comparison of the model check, on the night run whose only bad expectation is its latency
export PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}"
for fault in frame_bytes frame_counters frame_level readout_dropped queue_lost link_downs; do
  python3 -m sectortrig.check night --case-dir build/sim/bad_bad2/case --sim-dir build/sim/bad_bad2 \
    --bad "$fault" > "build/sim/bad/check_$fault.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "mismatches:.*$fault [1-9]" "build/sim/bad/check_$fault.log"; then
    echo "run_bad_checks: model check $fault fails as it should on night" | tee -a build/sim/bad/result.txt
  else
    echo "run_bad_checks: FAIL: model check $fault did not fail on night (exit $status)" | tee -a build/sim/bad/result.txt
  fi
done

# Assertion error outside the testbench's checks
SECTOR_TB_TAG=bad_assertion tb/run_case.sh night +bad=rtl_assertion > build/sim/bad/assertion.log 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "FAIL: .*assertion errors in" build/sim/bad/assertion.log; then
  echo "run_bad_checks: assertion error fails the run as it should on night" | tee -a build/sim/bad/result.txt
else
  echo "run_bad_checks: FAIL: assertion error did not fail the run on night (exit $status)" | tee -a build/sim/bad/result.txt
fi

# Four-state run with the outputs expected unknown, and with BUSY expected low while the clock is stopped
for arg in +bad_unknown +bad_stop; do
  tb/run_reset_x.sh "$arg" > "build/sim/bad/reset_x$arg.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "build/sim/bad/reset_x$arg.log" | tail -1)
  if [ "$status" -ne 0 ] && [ -n "$summary" ] && ! grep -q " 0 failed$" <<< "$summary"; then
    echo "run_bad_checks: reset_x fails as it should with $arg ($summary)" | tee -a build/sim/bad/result.txt
  else
    echo "run_bad_checks: FAIL: reset_x $arg did not fail on its checks (exit $status, ${summary:-no summary})" | tee -a build/sim/bad/result.txt
  fi
done

bad=$(grep -c "FAIL" build/sim/bad/result.txt)
echo "run_bad_checks: $(grep -c "as it should" build/sim/bad/result.txt) checks failed as they should, $bad did not"
[ "$bad" -eq 0 ]
