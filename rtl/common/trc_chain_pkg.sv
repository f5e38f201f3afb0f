// ============================================================================
// trc_chain_pkg.sv
// Register chain slot, lane settings and first-level counters
// ============================================================================

// Each unit uses part of the package
/* verilator lint_off UNUSEDPARAM */
package trc_chain_pkg;

    localparam int SIDE_LANES = 12;

    // Stages of each side's chain outside the lanes
    localparam int PASS_DOWN = 2;
    localparam int PASS_UP   = 3;

    // ------------------------------------------------------------------------
    // Register response status
    // ------------------------------------------------------------------------

    localparam logic [1:0] STATUS_DONE       = 2'd0;
    localparam logic [1:0] STATUS_MISSING    = 2'd1;
    localparam logic [1:0] STATUS_READ_ONLY  = 2'd2;
    localparam logic [1:0] STATUS_LANE_RESET = 2'd3;

    // ------------------------------------------------------------------------
    // Slot
    // ------------------------------------------------------------------------

    // Every slot carries one position of each counter sweep and at most one
    // register request. Lanes are numbered within the side.
    typedef struct packed {
        logic        gray_valid;
        logic [3:0]  gray_lane;
        logic [2:0]  gray_kind;
        logic [5:0]  gray_count;
        logic        gray_restart;

        logic        scan_valid;
        logic [3:0]  scan_lane;
        logic [2:0]  scan_kind;
        logic [18:0] scan_state;

        logic        request;
        logic [3:0]  tag;
        logic [3:0]  request_lane;
        logic        write;
        logic        answered;
        logic [1:0]  status;
        logic [11:0] data;
    } chain_slot_t;

    typedef struct packed {
        logic [11:0] enable;
        logic [8:0]  pre_length;
        logic [7:0]  post_length;
        logic [9:0]  ring_threshold;
        logic [5:0]  queue_threshold;
    } lane_settings_t;

    localparam lane_settings_t SETTINGS_RESET = '{
        enable:          12'hFFF,
        pre_length:      9'd256,
        post_length:     8'd64,
        ring_threshold:  10'd96,
        queue_threshold: 6'd13
    };

    // ------------------------------------------------------------------------
    // First-level counters
    // ------------------------------------------------------------------------

    // Kind order of the core-domain lane counters. Kind 0, the logged
    // count, is kept in the register unit.
    localparam int KINDS       = 6;
    localparam int K_LOGGED    = 0;
    localparam int K_LATE      = 1;
    localparam int K_TRUNCATED = 2;
    localparam int K_DROP      = 3;
    localparam int K_PARITY    = 4;
    localparam int K_DISCARDED = 5;

    // A first-level counter of w bits takes 2^w - 1 pulses before it
    // repeats, and the scan samples it every 24 cycles. The widths hold
    // only while pulses keep the spacing below, in core cycles.
    localparam int FIRST_WIDTH   [KINDS] = '{0, 4, 4, 3, 5, 3};
    localparam int FIRST_BASE    [KINDS] = '{0, 0, 4, 8, 11, 16};
    localparam int FIRST_SPACING [KINDS] = '{1, 3, 3, 4, 1, 5};
    localparam int FIRST_BITS            = 19;
    localparam int SCAN_PERIOD           = 24;

    // ------------------------------------------------------------------------
    // Lane-domain counters
    // ------------------------------------------------------------------------

    // Gray counts in the lane clock, in the order seen, lost, CRC errors,
    // code errors, heartbeat errors, alignment losses and ring overruns. A
    // poll reads each one every 192 core cycles, at most 258 lane cycles
    // with the synchronizer's cycle, and a count may move at most half its
    // range between polls. The widths are derived from the pulses a poll
    // can see (TRC Mismatch Logger Specification, section 13).
    localparam int LANE_KINDS                = 7;
    localparam int LANE_WIDTH   [LANE_KINDS] = '{3, 3, 4, 5, 5, 2, 6};
    localparam int LANE_BASE    [LANE_KINDS] = '{0, 3, 6, 10, 15, 20, 22};
    localparam int LANE_SPACING [LANE_KINDS] = '{100, 100, 60, 10, 20, 2560, 10};
    localparam int LANE_BITS                 = 28;
    localparam int POLL_PERIOD               = 192;

    // The counters are XNOR feedback shift registers from the all-zero
    // state, with at most two bits that are not a plain shift. The pulse is
    // the clock enable, so only those bits take a LUT.
    function automatic logic [4:0] advance(logic [4:0] state, int width);
        case (width)
            3:       return {2'b00, ~(state[2] ^ state[0]), state[2:1]};
            4:       return {1'b0, ~(state[3] ^ state[0]), state[3:1]};
            default: return {~(state[4] ^ state[0]), state[4] ^ state[3], state[3:1]};
        endcase
    endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
