#!/bin/sh
# ============================================================================
# check_merge_equivalence.sh
# Merge leaf and node against their reference RTL
# ============================================================================

# Usage: check_merge_equivalence.sh OUT_DIR COMMIT DEPTH RTL_DIR
set -u
out=$1
commit=$2
depth=$3
rtl=$4

fail() {
    echo "FAIL merge equivalence: $*"
    exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
command -v git > /dev/null || fail "git not found"
mkdir -p "$out/reference" || fail "cannot create $out"

# ----------------------------------------------------------------------------
# Reference RTL
# ----------------------------------------------------------------------------
# The reference modules take a suffix so that both designs load together.
for name in trc_merge_link trc_merge_node trc_leaf; do
    git show "$commit:rtl/merge/$name.sv" > "$out/reference/$name.raw" ||
        fail "no $name.sv at $commit"
    sed -E 's/\b(trc_merge_link|trc_merge_node|trc_leaf)\b/\1_reference/g' \
        "$out/reference/$name.raw" > "$out/reference/$name.sv" || fail "cannot rename $name"
done

for name in trc_merge_link trc_merge_node trc_leaf; do
    [ -f "$rtl/$name.sv" ] || fail "no $rtl/$name.sv"
done

# The node now keeps the key of its last selection that is not late as its
# highest key, a rule that the pipeline model checks against the old one at
# the tree level. The reference node is given the same rule, so that the rest
# of the node, token values included, is compared in full.
node_reference=$out/reference/trc_merge_node.sv
cp "$node_reference" "$node_reference.old"
sed -i 's/if (select \&\& (winner ? above_highest\[1\] : above_highest\[0\]))/if (select \&\& !(winner ? head_late[1] : head_late[0]))/' \
    "$node_reference"
cmp -s "$node_reference" "$node_reference.old" && fail "highest-key rule not applied to the reference node"

# When both heads qualify, one of them is late, because each bound covers its
# own child's head, and the node now takes the late one first without a key
# compare. The pipeline model asserts the first and checks the order. The
# reference node is given the same rule.
cp "$node_reference" "$node_reference.old"
sed -i 's/(!candidate\[0\] || head_key\[1\] < head_key\[0\])/(!candidate[0] || head_late[1])/' \
    "$node_reference"
cmp -s "$node_reference" "$node_reference.old" && fail "late-first rule not applied to the reference node"

# The node's child ready no longer waits for the child's valid, which
# changes the port only while that valid is low, where no child pops. The
# reference node is given the same rule.
cp "$node_reference" "$node_reference.old"
sed -i 's/assign child_ready  = {forward \&\& side, forward \&\& !side};/assign child_ready  = {current \&\& side \&\& parent_ready, current \&\& !side \&\& parent_ready};/' \
    "$node_reference"
cmp -s "$node_reference" "$node_reference.old" && fail "registered child ready not applied to the reference node"

# While an event that is not late is in flight, the node now publishes its
# key as the bound without comparing it with the children's bounds, which
# lie at or above it. The pipeline model checks the rule. The reference
# node is given it.
cp "$node_reference" "$node_reference.old"
sed -i 's/(sending \&\& !sending_late \&\& sending_key < children_bound) ? sending_key/(sending \&\& !sending_late) ? sending_key/' \
    "$node_reference"
cmp -s "$node_reference" "$node_reference.old" && fail "in-flight bound rule not applied to the reference node"

# The leaf link has since lost its skid buffer, which the pipeline model
# checks at the tree level. The reference leaf is given the old link without
# its skid buffer, so that the rest of the leaf is compared in full.
leaf_reference=$out/reference/trc_leaf.sv
link_reference=$out/reference/trc_merge_link.sv
cp "$leaf_reference" "$leaf_reference.old"
sed -i "s/trc_merge_link_reference uplink (/trc_merge_link_reference #(.SKID(1'b0)) uplink (/" \
    "$leaf_reference"
cmp -s "$leaf_reference" "$leaf_reference.old" && fail "one-register link not applied to the reference leaf"

# With a late head the leaf now publishes F, not the larger of F and its last
# heartbeat key, because that heartbeat lies below the head's key, which is
# at most F. Both models pass with the rule. The reference leaf is given it.
cp "$leaf_reference" "$leaf_reference.old"
sed -i 's/leaf_bound = heartbeat_above_limit ? heartbeat_key : limit;/leaf_bound = limit;/' "$leaf_reference"
cmp -s "$leaf_reference" "$leaf_reference.old" && fail "late-head bound not applied to the reference leaf"

# The leaf now measures the window against a copy of the written count that
# stops in the cycle the drop is decided, in place of a select between the
# count and its value at the drop. A capture is then seen closed a cycle
# later. The reference leaf is given the same copy.
cp "$leaf_reference" "$leaf_reference.old"
sed -i -e 's/^    logic \[15:0\] stop;$/    logic [15:0] stop;\n    logic [15:0] written_held;/' \
    -e 's/distance <= ((mode == DRAINING) ? stop : written_count) - position;/if (mode != DRAINING \&\& !(mode == ACTIVE \&\& cause)) written_held <= written_count;\n        distance <= written_held - position;/' \
    "$leaf_reference"
[ "$(grep -c written_held "$leaf_reference")" -eq 3 ] || fail "held written count not applied to the reference leaf"

# Row 1 of a record and of a heartbeat now carry their fields in bits 31:0,
# the timestamp's low half of a record in 31:16 with the checker ID below
# it, and that of a heartbeat in 15:0. The reference leaf is given the same
# decode.
cp "$leaf_reference" "$leaf_reference.old"
sed -i -e 's/stamp\[15:0\] <= fifo_row\[35:20\];/stamp[15:0] <= fifo_row[31:16];/' \
    -e 's/checker_id     <= fifo_row\[19:4\];/checker_id     <= fifo_row[15:0];/' \
    -e "s/{stamp\[47:16\], fifo_row\[35:20\], 5'd31}/{stamp[47:16], fifo_row[15:0], 5'd31}/" \
    "$leaf_reference"
[ "$(diff "$leaf_reference.old" "$leaf_reference" | grep -c '^>')" -eq 4 ] ||
    fail "aligned row decode not applied to the reference leaf"

# Bad window words are now counted a cycle after their beat, from a
# register of the new count, so every parity pulse leaves a cycle later.
# The reference leaf is given the same register.
python3 - "$leaf_reference" << 'END_PY' || fail "delayed parity count not applied to the reference leaf"
import sys
path = sys.argv[1]
text = open(path).read()
old_sum = ("            parity_owed     <= parity_owed - 9'(parity_owed != '0) +\n"
           "                               9'(push && beat_index == 2'd3 && bad_first) +\n"
           "                               9'(push && beat_index == 2'd3 && bad_second);\n")
new_sum = ("            parity_new      <= 2'(push && beat_index == 2'd3 && bad_first) +\n"
           "                               2'(push && beat_index == 2'd3 && bad_second);\n"
           "            parity_owed     <= parity_owed - 9'(parity_owed != '0) + 9'(parity_new);\n")
edits = [("    logic [8:0] parity_owed;\n", "    logic [8:0] parity_owed;\n    logic [1:0] parity_new;\n"),
         ("            parity_owed     <= '0;\n", "            parity_owed     <= '0;\n            parity_new      <= '0;\n"),
         (old_sum, new_sum)]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("no single match for " + old.strip())
    text = text.replace(old, new)
open(path, "w").write(text)
END_PY

# The leaf now reads the ring through a read latch and an output register
# that move whenever its link can take a beat, and gives the ring the pair
# two such cycles ahead from a plain register. Both designs read ring_data in
# the same cycles, and the merge testbench checks with a model of the two
# stages that it holds the same pair. The reference leaf is given the same
# address rule, and its link ready stands for the candidate's ring advance.
python3 - "$leaf_reference" << 'END_PY' || fail "two-stage ring read not applied to the reference leaf"
import sys
path = sys.argv[1]
text = open(path).read()
edits = [("    assign ring_address = window_push ? pair_address + 10'd2 : pair_address;\n",
          "    assign ring_address = pair_address;\n"),
         ("        else if (window_push)                pair_address <= ring_address;\n",
          "        else if (link_ready)                 pair_address <= pair_address + 10'd2;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("no single match for " + old.strip())
    text = text.replace(old, new)
open(path, "w").write(text)
END_PY

# The reference link takes the register stages of the current link, the one
# with a skid buffer for the node and the one without for the leaf, and keeps
# its own token stage. The stages themselves are therefore not compared here;
# the merge testbench and the pipeline model cover them.
python3 - "$link_reference" "$rtl/trc_merge_link.sv" << 'END_PY' || fail "cannot give the reference link the current register stages"
import re, sys
path, current = sys.argv[1], open(sys.argv[2]).read()
stages = current[current.index("    logic pop;"):current.index("    // Bound and join token")]
text = open(path).read()
text, found = re.subn(r"module trc_merge_link_reference \(",
                      "module trc_merge_link_reference #(\n    parameter bit SKID = 1'b1\n) (", text)
if found != 1 or "plain_stage" not in stages:
    sys.exit("no module header or no register stages")
start = text.index("    logic        skid_valid;")
end = text.index("    // Bound and join token")
open(path, "w").write(text[:start] + stages + text[end:])
END_PY

# Every leaf and node now takes its reset through a final reset stage of its
# own, cleared by the domain clear, and the link registers take the clear
# with the stage as a hold. The reference modules are given the same stage
# and clear, so that both designs leave reset in the same cycle. The miters
# drive the clear and the stage input from one reset.
python3 - "$out/reference/trc_merge_node.sv" "$out/reference/trc_leaf.sv" "$out/reference/trc_merge_link.sv" \
    "$rtl/trc_merge_node.sv" << 'END_PY' || fail "cannot give the reference the final reset stage"
import sys
current = open(sys.argv[4]).read()
start = current.index("    // Final reset stage")
stage = current[start:current.index(");\n", start) + 3]
port = "    input  logic        core_rst_n,"
for path in sys.argv[1:3]:
    text = open(path).read()
    if text.count(port) != 1:
        sys.exit(f"{path}: no single core reset port")
    text = text.replace(port, "    input  logic        core_clr_n,\n    input  logic        core_rst_in_n,")
    link = "        .core_rst_n      (core_rst_n),"
    if text.count(link) != 1:
        sys.exit(f"{path}: no single link reset connection")
    text = text.replace(link, "        .core_clr_n      (core_clr_n),\n" + link)
    end = text.index("\n);\n") + 4
    open(path, "w").write(text[:end] + "\n" + stage + "\n" + text[end:])
path = sys.argv[3]
text = open(path).read()
if text.count(port) != 1:
    sys.exit(f"{path}: no single core reset port")
text = text.replace(port, "    input  logic        core_clr_n,\n" + port)
open(path, "w").write(text)
END_PY

# ----------------------------------------------------------------------------
# Node miter
# ----------------------------------------------------------------------------
# Both designs get the same inputs. The payload of a beat is compared only
# while valid is high, because a parent ignores it otherwise. The join token
# now travels as 16 nibbles where the reference sends one word, so no token
# enters either design here, and the token path is left to the node checks
# and the merge testbench. Every other register is compared as well, so that
# induction can close. The candidate loads its highest key from the winner's
# first beat in the cycle after the selection, so the children must follow
# the link rules. They hold a beat that is offered and not taken, and send
# no first beat while an event is in flight, where the reference would take
# a new key in flight. A run that breaks a rule is not compared from that
# cycle on.
cat > "$out/miter_node.sv" << 'END_NODE'
module miter_node (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic [1:0]       child_valid,
    input  logic [1:0][66:0] child_beat,
    input  logic [1:0][52:0] child_bound,
    input  logic             ready,
    output logic             trigger
);

    logic [1:0]  child_ready [2];
    logic        valid       [2];
    logic [66:0] beat        [2];
    logic [52:0] bound       [2];
    logic        join_valid  [2];

    trc_merge_node_reference reference (
        .core_clk, .core_clr_n (core_rst_n), .core_rst_in_n (core_rst_n), .child_valid, .child_beat, .child_bound,
        .child_join_valid ('0), .child_join_lane ('0), .child_join_value ('0), .ready,
        .child_ready (child_ready[0]), .valid (valid[0]), .beat (beat[0]), .bound (bound[0]),
        .join_valid (join_valid[0]), .join_lane (), .join_value ());

    trc_merge_node candidate (
        .core_clk, .core_clr_n (core_rst_n), .core_rst_in_n (core_rst_n), .child_valid, .child_beat, .child_bound,
        .child_join_valid ('0), .child_join_nibble ('0), .ready,
        .child_ready (child_ready[1]), .valid (valid[1]), .beat (beat[1]), .bound (bound[1]),
        .join_valid (join_valid[1]), .join_nibble ());

    // Ports
    logic ports_differ;

    assign ports_differ = child_ready[0] != child_ready[1] ||
                          valid[0] != valid[1] ||
                          (valid[0] && beat[0] != beat[1]) ||
                          bound[0] != bound[1] ||
                          join_valid[0] != join_valid[1];

    // Link rule
    logic [1:0]       held;
    logic [1:0][66:0] held_beat;
    logic             rule_broken;
    logic             broken_before;

    assign rule_broken = (held[0] && (!child_valid[0] || child_beat[0] != held_beat[0])) ||
                         (held[1] && (!child_valid[1] || child_beat[1] != held_beat[1])) ||
                         (candidate.forward && candidate.forward_beat[66] && candidate.sending);

    always_ff @(posedge core_clk) begin
        held          <= child_valid & ~child_ready[1];
        held_beat     <= child_beat;
        broken_before <= broken_before || rule_broken;
    end

    // Registers
    // The candidate's highest key is due from the forward select while its
    // load is pending, and serves as the key in flight.
    logic        state_differs;
    logic [52:0] highest;

    assign highest = candidate.highest_due ? candidate.forward_beat[63:11] : candidate.highest;

    assign state_differs = reference.current != candidate.current ||
                           reference.side != candidate.side ||
                           reference.sending != candidate.sending ||
                           (reference.sending && !reference.sending_late &&
                            reference.sending_key != candidate.highest) ||
                           reference.sending_late != candidate.sending_late ||
                           reference.highest != highest ||
                           reference.uplink.valid != candidate.uplink.valid ||
                           reference.uplink.skid_stage.skid_valid != candidate.uplink.skid_stage.skid_valid ||
                           reference.uplink.beat != candidate.uplink.beat ||
                           reference.uplink.skid_stage.skid_beat != candidate.uplink.skid_stage.skid_beat ||
                           reference.uplink.bound != candidate.uplink.bound ||
                           reference.uplink.join_valid != candidate.uplink.join_valid ||
                           candidate.token_index != '0;

    assign trigger = !broken_before && !rule_broken && (ports_differ || state_differs);

endmodule
END_NODE

# ----------------------------------------------------------------------------
# Leaf miter
# ----------------------------------------------------------------------------
# The candidate's join grant takes the reference's join slot input, so both
# read a rejoining heartbeat in the same cycle. The candidate's request
# output has no counterpart and is not compared.
cat > "$out/miter_leaf.sv" << 'END_LEAF'
module miter_leaf #(
    parameter int LANE = 0
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lane_enable,
    input  logic        link_present,
    input  logic        fifo_valid,
    input  logic [35:0] fifo_row,
    input  logic [71:0] ring_data,
    input  logic [15:0] written_count,
    input  logic [3:0]  lane_status,
    input  logic        join_slot,
    input  logic        ready,
    output logic        trigger
);

    logic        fifo_ready      [2];
    logic [9:0]  ring_address    [2];
    logic        ring_advance;
    logic        record_consumed [2];
    logic        drop_done       [2];
    logic        lane_dropped    [2];
    logic        valid           [2];
    logic [66:0] beat            [2];
    logic [52:0] bound           [2];
    logic        join_valid      [2];
    logic [4:0]  counts          [2];

    trc_leaf_reference #(.LANE(LANE)) reference (
        .core_clk, .core_clr_n (core_rst_n), .core_rst_in_n (core_rst_n), .lane_enable, .link_present, .fifo_valid, .fifo_row,
        .ring_data, .written_count, .lane_status, .join_slot, .return_valid (1'b0),
        .return_lane ('0), .return_value ('0), .ready,
        .fifo_ready (fifo_ready[0]), .ring_address (ring_address[0]),
        .record_consumed (record_consumed[0]), .drop_done (drop_done[0]),
        .lane_dropped (lane_dropped[0]), .valid (valid[0]), .beat (beat[0]),
        .bound (bound[0]), .join_valid (join_valid[0]), .join_lane (),
        .join_value (), .count_drop (counts[0][0]), .count_late (counts[0][1]),
        .count_truncated (counts[0][2]), .count_discarded (counts[0][3]),
        .count_parity (counts[0][4]));

    trc_leaf #(.LANE(LANE)) candidate (
        .core_clk, .core_clr_n (core_rst_n), .core_rst_in_n (core_rst_n), .lane_enable, .link_present, .fifo_valid, .fifo_row,
        .ring_data, .written_count, .lane_status, .join_request (), .join_grant (join_slot),
        .return_valid (1'b0),
        .return_nibble ('0), .ready,
        .fifo_ready (fifo_ready[1]), .ring_address (ring_address[1]), .ring_advance (ring_advance),
        .record_consumed (record_consumed[1]), .drop_done (drop_done[1]),
        .lane_dropped (lane_dropped[1]), .valid (valid[1]), .beat (beat[1]),
        .bound (bound[1]), .join_valid (join_valid[1]), .join_nibble (),
        .count_drop (counts[1][0]), .count_late (counts[1][1]),
        .count_truncated (counts[1][2]), .count_discarded (counts[1][3]),
        .count_parity (counts[1][4]));

    // Ports
    logic ports_differ;

    assign ports_differ = fifo_ready[0] != fifo_ready[1] ||
                          ring_address[0] != ring_address[1] ||
                          reference.link_ready != ring_advance ||
                          record_consumed[0] != record_consumed[1] ||
                          drop_done[0] != drop_done[1] ||
                          lane_dropped[0] != lane_dropped[1] ||
                          counts[0] != counts[1] ||
                          valid[0] != valid[1] ||
                          (valid[0] && beat[0] != beat[1]) ||
                          bound[0] != bound[1] ||
                          join_valid[0] != join_valid[1];

    // Registers
    // The candidate's word count may differ after the last window beat,
    // where it is not read.
    localparam logic [2:0] JOINING  = 3'd1;
    localparam logic [2:0] DRAINING = 3'd3;
    localparam logic [2:0] DROPPED  = 3'd4;

    logic [2:0] mode;
    logic       dropped;
    logic       state_differs;

    assign mode    = reference.mode;
    assign dropped = mode == DROPPED;

    assign state_differs = reference.cause != candidate.cause ||
                           reference.lost_before != candidate.lost_before ||
                           reference.row != candidate.row ||
                           reference.entry_heartbeat != candidate.entry_heartbeat ||
                           reference.stamp != candidate.stamp ||
                           reference.short_flag != candidate.short_flag ||
                           reference.checker_id != candidate.checker_id ||
                           reference.expected != candidate.expected ||
                           reference.actual != candidate.actual ||
                           reference.position != candidate.position ||
                           reference.pre != candidate.pre ||
                           reference.post != candidate.post ||
                           reference.head_late != candidate.head_late ||
                           reference.distance != candidate.distance ||
                           reference.written_held != candidate.written_held ||
                           reference.sending != candidate.sending ||
                           reference.beat_index != candidate.beat_index ||
                           reference.head_loading != candidate.head_loading ||
                           reference.head_valid != candidate.head_valid ||
                           reference.post_sent != candidate.post_sent ||
                           (reference.beat_index != 2'd0 &&
                            reference.words_left != candidate.words_left) ||
                           reference.pair_address != candidate.ring_address ||
                           reference.mode != candidate.mode ||
                           reference.heartbeat_key != candidate.heartbeat_key ||
                           reference.limit != candidate.limit ||
                           reference.limit_valid != candidate.limit_valid ||
                           reference.token_pending != candidate.token_active ||
                           candidate.token_index != '0 ||
                           candidate.return_index != '0 ||
                           candidate.cause_owed != 1'b0 ||
                           reference.idle != candidate.idle ||
                           reference.done_owed != candidate.done_owed ||
                           reference.parity_owed != candidate.parity_owed ||
                           reference.parity_new != candidate.parity_new ||
                           reference.uplink.valid != candidate.uplink.valid ||
                           reference.uplink.beat != candidate.uplink.beat ||
                           reference.uplink.bound != candidate.uplink.bound ||
                           reference.uplink.join_valid != candidate.uplink.join_valid;

    // Reference invariants
    // No head is held or loaded while dropped, and none while the idle count
    // runs beyond one.
    logic reference_broken;

    assign reference_broken = (dropped && (reference.head_valid || reference.head_loading)) ||
                              (mode == DRAINING && reference.idle != '0 &&
                               (reference.row != '0 || reference.head_loading)) ||
                              (mode == DRAINING && reference.idle > 4'd1 && reference.head_valid);

    // The candidate sends its token as 16 nibbles and holds its FIFO
    // meanwhile, and takes F as 16 nibbles, so the designs part from the
    // first cycle of a rejoin. A rejoin starts when the candidate has asked
    // for its join grant, because from then on a drop cause no longer makes
    // it discard the heartbeat. They are compared up to that cycle, and the
    // rejoin itself is left to the merge testbench. No F returns here. The
    // flag has no reset, because a reset does not clear the record
    // registers in which the designs then differ.
    logic rejoining;
    logic rejoined;

    assign rejoining = mode == JOINING || candidate.join_asked;

    always_ff @(posedge core_clk) begin
        if (rejoining) rejoined <= 1'b1;
    end

    assign trigger = !rejoined && !rejoining && (ports_differ || state_differs || reference_broken);

endmodule
END_LEAF

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Every register starts at zero, which is the reset state of both designs.
# Induction is tried first, and its base case looks for a difference in the
# first 12 cycles. Where induction does not close, the check runs DEPTH
# cycles from reset instead. The induction run is given no -set-at, because
# sat -tempinduct then holds the signal in every step and the base case
# passes without exercising the design. The three checks run side by side.
stage=$(dirname "$0")/../rtl/common/trc_reset_stage.sv
[ -f "$stage" ] || fail "no $stage"
reference="$out/reference/trc_merge_link.sv $out/reference/trc_merge_node.sv $out/reference/trc_leaf.sv"
design="$rtl/trc_merge_link.sv $rtl/trc_merge_node.sv $rtl/trc_leaf.sv $stage"
induction_steps=12

prove() {
    top=$1
    label=$2
    parameter=$3
    load="read_slang -D SYNTHESIS $reference $design $out/$top.sv --top $top $parameter; \
          prep -top $top; flatten; async2sync; opt_clean"

    result=$out/$label.result
    rm -f "$result" "$out/$label.log" "$out/$label.bounded.log"

    log=$out/$label.log
    yosys -q -l "$log" -p "$load; sat -tempinduct -prove trigger 0 -set-init-zero \
        -maxsteps $induction_steps -timeout 1800" > /dev/null 2>&1
    if grep -q "Induction step proven: SUCCESS!" "$log"; then
        steps=$(grep -c "Trying induction with length" "$log")
        echo "PASS $label: equal at the ports, proven by induction of length $steps" > "$result"
        return
    fi
    if ! grep -q "Reached maximum number of time steps -> proof failed." "$log"; then
        echo "FAIL $label: outputs or registers differ, or the run did not finish, see $log" > "$result"
        return
    fi

    log=$out/$label.bounded.log
    yosys -q -l "$log" -p "$load; sat -seq $depth -prove trigger 0 -set-init-zero \
        -set-at 1 core_rst_n 0 -timeout 3600" > /dev/null 2>&1
    if grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
        echo "PASS $label: induction did not close, equal for $depth cycles from reset" > "$result"
    else
        echo "FAIL $label: outputs or registers differ, or the run did not finish, see $log" > "$result"
    fi
}

prove miter_node node "" &
prove miter_leaf leaf_lane_0 "-G LANE=0" &
prove miter_leaf leaf_lane_23 "-G LANE=23" &
wait

status=0
for label in node leaf_lane_0 leaf_lane_23; do
    if [ -f "$out/$label.result" ]; then
        cat "$out/$label.result"
    else
        echo "FAIL $label: no result"
    fi
    grep -q "^PASS" "$out/$label.result" 2> /dev/null || status=1
done
exit $status
