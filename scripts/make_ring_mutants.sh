#!/usr/bin/env bash
# Writes tests/ring_mutants/*.patch, each from one edit of one RTL file. Run it again after a
# change of the lines that a mutant edits, and check that every patch still changes its line.
set -eu
cd "$(dirname "$0")/.."

out=tests/ring_mutants
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$out"

mutant() {
    local name=$1 file=$2 expression=$3
    sed -e "$expression" "$file" > "$work/new.sv"
    if cmp -s "$file" "$work/new.sv"; then
        echo "FAIL: make_ring_mutants: $name changes nothing in $file"
        exit 1
    fi
    { echo "Mutant $name, written by scripts/make_ring_mutants.sh."
      diff -u --label "a/$file" --label "b/$file" "$file" "$work/new.sv" || true
    } > "$out/$name.patch"
}

# The late read of the frame buffer needs a register of its own, so it is an edit in Python.
mutant_read_late() {
    local file=rtl/svr_frame_buffer.sv
    python3 - "$file" "$work/new.sv" <<'EOF'
import sys
source = open(sys.argv[1]).read()
old = """  assign read_next = |(valid_groups & read_high);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_access[b] = ram_write[b] ? write_valid : read_next;
"""
new = """  logic               read_late;

  assign read_next = |(valid_groups & read_high);

  always_ff @(posedge clk)
    read_late <= read_next;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_access[b] = ram_write[b] ? write_valid : read_late;
"""
if old not in source:
    sys.exit("FAIL: make_ring_mutants: buffer_read_next_late finds no read_next in " + sys.argv[1])
open(sys.argv[2], "w").write(source.replace(old, new))
EOF
    { echo "Mutant buffer_read_next_late, written by scripts/make_ring_mutants.sh."
      diff -u --label "a/$file" --label "b/$file" "$file" "$work/new.sv" || true
    } > "$out/buffer_read_next_late.patch"
}

# DELAY RING
R=rtl/svr_delay_ring.sv
mutant ring_turn_stuck $R 's/turn <= next_turn;/turn <= turn;/'
mutant ring_turn_reset_zero $R "s/turn <= BANKS'(1);/turn <= '0;/"
mutant ring_read_current_bank $R 's/{WIDTH{AHEAD ? next_turn\[b\] : turn\[b\]}}/{WIDTH{turn[b]}}/'
mutant ring_read_next_bank $R 's/{WIDTH{AHEAD ? next_turn\[b\] : turn\[b\]}}/{WIDTH{next_turn[b]}}/'
mutant ring_read_select_swapped $R 's/{WIDTH{AHEAD ? next_turn\[b\] : turn\[b\]}}/{WIDTH{AHEAD ? turn[b] : next_turn[b]}}/'
mutant ring_gate_without_turn $R 's/\.enable(turn\[b\] \&\& stage_load\[s\])/.enable(stage_load[s])/'
mutant ring_gate_without_load $R 's/\.enable(turn\[b\] \&\& stage_load\[s\])/.enable(turn[b])/'
mutant ring_gate_first_load $R 's/\.enable(turn\[b\] \&\& stage_load\[s\])/.enable(turn[b] \&\& stage_load[0])/'
mutant ring_stage_from_input $R 's/stage_q <= ~stage_word\[s-1\];/stage_q <= ~in_word;/'
mutant ring_stage_polarity_dropped $R 's/stage_q <= ~stage_word\[s-1\];/stage_q <= stage_word[s-1];/'
mutant ring_last_polarity_dropped $R 's/assign last_word\[b\] = stage_word\[STAGES-1\] ^ LAST_POLARITY;/assign last_word[b] = stage_word[STAGES-1];/'
mutant ring_read_first_stage $R 's/assign last_word\[b\] = stage_word\[STAGES-1\] ^ LAST_POLARITY;/assign last_word[b] = stage_word[0] ^ LAST_POLARITY;/'
mutant ring_clear_ignored $R "s/out_word <= clear ? '0 : selected;/out_word <= selected;/"
mutant ring_take_ignored $R "s/\\.enable(take)/.enable(1'b1)/"

# FRAME BUFFER
F=rtl/svr_frame_buffer.sv
mutant buffer_bank_access_swapped $F 's/assign bank_access\[b\] = ram_write\[b\] ? write_valid : read_next;/assign bank_access[b] = ram_write[b] ? read_next : write_valid;/'
mutant buffer_write_gate_early $F 's/assign bank_access\[b\] = ram_write\[b\] ? write_valid : read_next;/assign bank_access[b] = ram_write[b] ? valid : read_next;/'
mutant buffer_write_gate_open $F "s/assign bank_access\\[b\\] = ram_write\\[b\\] ? write_valid : read_next;/assign bank_access[b] = ram_write[b] ? 1'b1 : read_next;/"
mutant buffer_read_gate_open $F "s/assign bank_access\\[b\\] = ram_write\\[b\\] ? write_valid : read_next;/assign bank_access[b] = ram_write[b] ? write_valid : 1'b1;/"
mutant buffer_read_next_any_group $F 's/assign read_next = |(valid_groups \& read_high);/assign read_next = |valid_groups;/'
mutant buffer_read_next_own_bank $F 's/assign read_next = |(valid_groups \& read_high);/assign read_next = |(valid_groups \& high_select);/'
mutant buffer_ram_clock_ungated $F 's/\.clk        (ram_clk),/.clk        (clk),/'
mutant_read_late

# LANE FRONT
L=rtl/svr_lane_front.sv
mutant lane_front_input_gate_in_valid $L 's/u_input_gate (.clk(clk), .enable(data_valid)/u_input_gate (.clk(clk), .enable(in_valid)/'
mutant lane_front_input_ungated $L 's/always_ff @(posedge input_clock) begin/always_ff @(posedge clk) begin/'
mutant lane_front_product_gate_early $L 's/u_product_gate (.clk(clk), .enable(in_valid)/u_product_gate (.clk(clk), .enable(data_valid)/'
mutant lane_front_product_gate_late $L 's/u_product_gate (.clk(clk), .enable(in_valid)/u_product_gate (.clk(clk), .enable(valid_q[1])/'
mutant lane_front_row_gate_open $L "s/u_row_gate (.clk(clk), .enable(valid_q\\[1\\])/u_row_gate (.clk(clk), .enable(1'b1)/"
mutant lane_front_rotated_gate_late $L 's/u_rotated_gate (.clk(clk), .enable(valid_q\[2\])/u_rotated_gate (.clk(clk), .enable(valid_q[3])/'
mutant lane_front_flip_term_unmasked $L "s/if (rst || !valid_q\\[3\\] || predicted_q == 8'sd0) begin/if (rst || predicted_q == 8'sd0) begin/"
mutant lane_front_correlation_mask_early $L 's/if (rst || !valid_q\[5\]) begin/if (rst || !valid_q[4]) begin/'

# PHASE LANE AND WINDOW
P=rtl/svr_phase_lane.sv
W=rtl/svr_window.sv
mutant phase_lane_field_load_late $P 's/assign field_load\[s\] = valid_at\[3+FIELD_BANKS\*s\];/assign field_load[s] = valid_at[4+FIELD_BANKS*s];/'
mutant phase_lane_field_banks_six $P 's/localparam int FIELD_BANKS = bank_count(FIELD_DELAY, 6);/localparam int FIELD_BANKS = 6;/'
mutant phase_lane_field_take_early $P 's/\.take(valid_at\[FIELD_DELAY+2\]),/.take(valid_at[FIELD_DELAY+1]),/'
mutant window_past_load_active_late $W 's/localparam int ACTIVE = 11 + CHAIN_BANKS \* s - PAST;/localparam int ACTIVE = 12 + CHAIN_BANKS * s - PAST;/'
mutant window_past_load_stage_one_open $W "s/assign past_load\\[s\\] = active_at\\[ACTIVE\\];/assign past_load[s] = (s == 1) ? 1'b1 : active_at[ACTIVE];/"
mutant window_bank_count_one_less $W 's/        return banks;/        return banks - 1;/'
mutant window_past_take_late $W 's/\.take(active_at\[10+CHAIN-PAST\]),/.take(active_at[11+CHAIN-PAST]),/'

echo "PASS: make_ring_mutants: $(ls "$out"/*.patch | wc -l) patches in $out"
