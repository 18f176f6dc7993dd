// LMS adaptation of the table from the delayed samples and final decisions.
// Each valid pair meets its decisions at the LMS input on edge 65, and the
// sample of one slot takes a sign-sign step on its entry in a four-stage
// read-modify-write of the master copy, so all ten macros are written on
// edge 70, 69 cycles after the pair was registered. Host table accesses take
// the input slot of one cycle and share the stages. The two updates just
// ahead may still be working on the same entry, so the residual is summed for
// every step they can take, and the right sum is picked once their signs are
// known.
module lms_adapt #(
    parameter int NUM_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,
    input  logic        lms_en,
    input  logic [5:0]  cand_weight,
    input  logic        dly_valid,
    input  logic [15:0] dly_samples,
    input  logic [3:0]  dly_neighbor,
    input  logic [1:0]  dly_set,
    input  logic        dly_misaligned,
    input  logic        decision_valid_q,
    input  logic [1:0]  decision_bits_q,
    input  logic        host_req,
    input  logic        host_write,
    input  logic [8:0]  host_index,
    input  logic [31:0] host_wdata,
    output logic        host_done,
    output logic [31:0] host_rdata,
    output logic        tw_en,
    output logic [8:0]  tw_index,
    output logic [31:0] tw_data
);

    localparam int MEAN_LSB = 6 * NUM_TAPS;
    localparam int VARIANCE_LSB = 6 * NUM_TAPS + 8;
    localparam int DECISION_DELAY = 23;
    localparam int WIDTH = 17;
    localparam int PRODUCT_ROWS = 3 * NUM_TAPS + 2;
    localparam int CORRECTION_ROWS = NUM_TAPS + 1;

    // Steps of an update: none, rise (e = +1) or fall (e = -1)
    localparam int NONE = 0;
    localparam int RISE = 1;
    localparam int FALL = 2;

    function automatic int root_floor(input int value);
        int root;
        root = 0;
        for (int a = 1; a <= 10; a++) begin
            if (a * a <= value) begin
                root = a;
            end
        end
        return root;
    endfunction

    function automatic int root_ceiling(input int value);
        int root;
        root = root_floor(value);
        if (root * root < value) begin
            root = root + 1;
        end
        return root;
    endfunction

    function automatic int median(input int variance);
        case (variance)
            0: return 0;
            1, 2, 3, 4, 5, 6: return 1;
            7, 8, 9: return 2;
            10, 11: return 3;
            12, 13: return 4;
            14: return 5;
            15: return 6;
            16: return 7;
            17: return 9;
            18: return 10;
            19: return 12;
            20: return 15;
            21: return 17;
            22: return 21;
            23: return 24;
            24: return 29;
            25: return 35;
            26: return 41;
            27: return 49;
            28: return 58;
            29: return 69;
            30: return 82;
            default: return 98;
        endcase
    endfunction

    function automatic int rows_left(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_needed(input int rows);
        int levels;
        levels = 0;
        for (int level = 0; level < 8; level++) begin
            if (rows_left(rows, level) > 2) begin
                levels = level + 1;
            end
        end
        return levels;
    endfunction

    // Carry-save adder of three rows, carry in the upper half
    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        logic [WIDTH-2:0] carry;
        carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        return {carry, 1'b0, a ^ b ^ c};
    endfunction

    function automatic logic signed [1:0] clamped_step(
        input logic up,
        input logic down,
        input logic at_max,
        input logic at_min
    );
        if (up && !at_max) begin
            return 2'sd1;
        end
        if (down && !at_min) begin
            return -2'sd1;
        end
        return 2'sd0;
    endfunction

    // Decision delay, edge 42 to edge 65
    logic [DECISION_DELAY-1:0] decided_valid_line;
    logic [1:0]                decided_bits_line [DECISION_DELAY];
    logic                      decided_valid;
    logic [1:0]                decided_bits;

    always_ff @(posedge clk) begin
        if (rst) begin
            decided_valid_line <= '0;
        end else begin
            decided_valid_line <= {decided_valid_line[DECISION_DELAY-2:0], decision_valid_q};
        end
    end

    always_ff @(posedge clk) begin
        decided_bits_line[0] <= decision_bits_q;
        for (int i = 1; i < DECISION_DELAY; i++) begin
            decided_bits_line[i] <= decided_bits_line[i-1];
        end
    end

    assign decided_valid = decided_valid_line[DECISION_DELAY-1];
    assign decided_bits = decided_bits_line[DECISION_DELAY-1];

    // Input window
    // An update needs four cycles in a row at the input that each hold a
    // valid pair read while the FIFO was aligned, so the history registers
    // simply shift every cycle and never have to skip a gap. A marked pair
    // still takes its slot, so the slots of later pairs don't change.
    logic        pair_valid;
    logic        pair_aligned;
    logic        window_full;
    logic [2:0]  aligned_history;
    logic        slot;
    logic [15:0] sample_history [2];
    logic [1:0]  decided_history [3];
    logic [3:2]  neighbor_history;

    assign pair_valid = dly_valid & decided_valid;
    assign pair_aligned = pair_valid & ~dly_misaligned;
    assign window_full = pair_aligned & (&aligned_history);

    always_ff @(posedge clk) begin
        if (rst) begin
            aligned_history <= '0;
            slot <= 1'b0;
        end else begin
            aligned_history <= {aligned_history[1:0], pair_aligned};
            slot <= slot ^ pair_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_history[0] <= dly_samples;
        sample_history[1] <= sample_history[0];
        decided_history[0] <= decided_bits;
        decided_history[1] <= decided_history[0];
        decided_history[2] <= decided_history[1];
        neighbor_history <= dly_neighbor[3:2];
    end

    // Sample, condition and context of the adapted slot
    // Both sequences run newest first from slot 1 of the current pair, so
    // slot 0 reads them one place further on.
    logic [7:0]        sample_sequence [6];
    logic              bit_sequence [7];
    logic              offset;
    logic signed [7:0] update_sample [NUM_TAPS+1];
    logic [2:0]        update_condition;
    logic              update_candidate;
    logic [3:0]        update_context;
    logic [8:0]        update_index;

    assign sample_sequence[0] = dly_samples[15:8];
    assign sample_sequence[1] = dly_samples[7:0];
    assign sample_sequence[2] = sample_history[0][15:8];
    assign sample_sequence[3] = sample_history[0][7:0];
    assign sample_sequence[4] = sample_history[1][15:8];
    assign sample_sequence[5] = sample_history[1][7:0];

    assign bit_sequence[0] = decided_bits[1];
    assign bit_sequence[1] = decided_bits[0];
    assign bit_sequence[2] = decided_history[0][1];
    assign bit_sequence[3] = decided_history[0][0];
    assign bit_sequence[4] = decided_history[1][1];
    assign bit_sequence[5] = decided_history[1][0];
    assign bit_sequence[6] = decided_history[2][1];

    assign offset = ~slot;

    for (genvar j = 0; j <= NUM_TAPS; j++) begin : g_update_sample
        assign update_sample[j] = offset ? sample_sequence[j+1] : sample_sequence[j];
    end

    assign update_condition = offset ?
        {bit_sequence[1], bit_sequence[2], bit_sequence[4]} :
        {bit_sequence[0], bit_sequence[1], bit_sequence[3]};
    assign update_candidate = bit_sequence[6];
    assign update_context = offset ?
        {dly_neighbor[0], dly_neighbor[1], neighbor_history[2], neighbor_history[3]} :
        {dly_neighbor[2], dly_neighbor[3], dly_neighbor[0], dly_neighbor[1]};
    assign update_index = {dly_set, update_context, update_condition};

    // Host request
    // The bridge serves one access at a time and the next request comes long
    // after host_done, so the later stages use the held write data directly.
    logic        host_pending;
    logic        host_write_held;
    logic [8:0]  host_index_held;
    logic [31:0] host_wdata_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            host_pending <= 1'b0;
        end else begin
            host_pending <= host_req;
        end
    end

    always_ff @(posedge clk) begin
        if (host_req) begin
            host_write_held <= host_write;
            host_index_held <= host_index;
            host_wdata_held <= host_wdata;
        end
    end

    // Input slot, edge 65
    // A host access takes the slot, and the update of that cycle is dropped.
    logic       op_valid;
    logic       op_host_write;
    logic [8:0] op_index;

    assign op_valid = host_pending | (lms_en & window_full);
    assign op_host_write = host_pending & host_write_held;
    assign op_index = host_pending ? host_index_held : update_index;

    // Pipeline valid bits and clock
    logic valid_e66;
    logic valid_e67;
    logic valid_e68;
    logic pipe_enable;
    logic pipe_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_e66 <= 1'b0;
            valid_e67 <= 1'b0;
            valid_e68 <= 1'b0;
        end else begin
            valid_e66 <= op_valid;
            valid_e67 <= valid_e66;
            valid_e68 <= valid_e67;
        end
    end

    assign pipe_enable = op_valid | valid_e66 | valid_e67 | valid_e68 | tw_en;

    clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (pipe_enable),
        .scan_enable(scan_enable),
        .gclk       (pipe_clk)
    );

    // Accesses ahead in the pipeline
    // Values already known are forwarded into the entry at edge 66. An update
    // one or two places ahead on the same entry is a chain, and its step is
    // applied to the sums later.
    logic              host_e66;
    logic              host_write_e66;
    logic [8:0]        index_e66;
    logic              host_e67;
    logic              host_write_e67;
    logic [8:0]        index_e67;
    logic              host_e68;
    logic              host_write_e68;
    logic [8:0]        index_e68;
    logic              writes_e68;
    logic              same_e66;
    logic              same_e67;
    logic              same_e68;
    logic              forward_host;
    logic              forward_tw;
    logic              forward_written;
    logic              forward_host_e66;
    logic              forward_tw_e66;
    logic [3:0]        read_select_e66;
    logic              younger_chain_e66;
    logic              older_chain_e66;

    assign writes_e68 = ~host_e68 | host_write_e68;
    assign same_e66 = valid_e66 & (index_e66 == op_index);
    assign same_e67 = valid_e67 & (index_e67 == op_index);
    assign same_e68 = valid_e68 & (index_e68 == op_index);
    assign forward_host = (same_e66 & host_write_e66) | (same_e67 & host_write_e67);
    assign forward_tw = same_e68 & writes_e68;
    assign forward_written = tw_en & (tw_index == op_index);

    // Operands of the residual sum
    // The base row holds 32 y(n) - 32 kappa (2q - 1) + 16, and 32 more that
    // completes the mean row, which is 32 ~mu = -32 mu - 32.
    logic signed [WIDTH-1:0] base_row;
    logic signed [WIDTH-1:0] base_e66;
    logic signed [7:0]       past_e66 [NUM_TAPS];
    logic signed [8:0]       minus_e66 [NUM_TAPS];
    logic signed [9:0]       minus_triple_e66 [NUM_TAPS];
    logic [NUM_TAPS-1:0]     positive_e66;
    logic [NUM_TAPS-1:0]     negative_e66;

    always_comb begin
        base_row = (WIDTH'(update_sample[0]) <<< 5) + WIDTH'(48);
        if (update_candidate) begin
            base_row = base_row - (WIDTH'(signed'(cand_weight)) <<< 5);
        end else begin
            base_row = base_row + (WIDTH'(signed'(cand_weight)) <<< 5);
        end
    end

    always_ff @(posedge pipe_clk) begin
        host_e66 <= host_pending;
        host_write_e66 <= op_host_write;
        index_e66 <= op_index;
        forward_host_e66 <= forward_host;
        forward_tw_e66 <= forward_tw;
        younger_chain_e66 <= same_e66 & ~host_e66;
        older_chain_e66 <= same_e67 & ~host_e67 & ~(same_e66 & host_write_e66);
        for (int k = 0; k < 4; k++) begin
            read_select_e66[k] <= ~(forward_host | forward_tw | forward_written) & ({op_index[8], op_index[0]} == 2'(k));
        end
        base_e66 <= base_row;
        for (int j = 0; j < NUM_TAPS; j++) begin
            past_e66[j] <= update_sample[j+1];
            minus_e66[j] <= -9'(update_sample[j+1]);
            minus_triple_e66[j] <= -10'(update_sample[j+1]) * 10'sd3;
            positive_e66[j] <= update_sample[j+1] > 8'sd0;
            negative_e66[j] <= update_sample[j+1] < 8'sd0;
        end
    end

    // Master copy
    logic [63:0] master_word [2];
    logic [1:0]  master_write;
    logic [63:0] write_mask;

    assign master_write[0] = tw_en & ~tw_index[8];
    assign master_write[1] = tw_en & tw_index[8];
    assign write_mask = tw_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    ram_1r1w_128x64 u_master0 (
        .clk  (clk),
        .ren  (op_valid),
        .raddr(op_index[7:1]),
        .rdata(master_word[0]),
        .wen  (master_write[0]),
        .waddr(tw_index[7:1]),
        .wdata({tw_data, tw_data}),
        .wmask(write_mask)
    );

    ram_1r1w_128x64 u_master1 (
        .clk  (clk),
        .ren  (op_valid),
        .raddr(op_index[7:1]),
        .rdata(master_word[1]),
        .wen  (master_write[1]),
        .waddr(tw_index[7:1]),
        .wdata({tw_data, tw_data}),
        .wmask(write_mask)
    );

    // Entry read, edge 66
    // The macro read on edge 66 misses the write landing on that same edge, so
    // the written entry is kept one more cycle for forwarding.
    logic [31:0] written_data;
    logic [31:0] entry_e66;

    always_ff @(posedge pipe_clk) begin
        if (tw_en) begin
            written_data <= tw_data;
        end
    end

    // The forwarded value is settled before the macro data arrives, and the
    // selects of the four macro halves are decoded a cycle early.
    logic [31:0] forward_entry;

    always_comb begin
        if (forward_host_e66) begin
            forward_entry = host_wdata_held;
        end else if (forward_tw_e66) begin
            forward_entry = tw_data;
        end else begin
            forward_entry = written_data;
        end
    end

    assign entry_e66 = ({32{read_select_e66[0]}} & master_word[0][31:0]) |
                       ({32{read_select_e66[1]}} & master_word[0][63:32]) |
                       ({32{read_select_e66[2]}} & master_word[1][31:0]) |
                       ({32{read_select_e66[3]}} & master_word[1][63:32]) |
                       ({32{~|read_select_e66}} & forward_entry);

    // Product rows
    // Each tap is split into radix-4 digits, and every digit picks a multiple
    // of its sample that was prepared at the input: -p y is the sum of three
    // rows per tap.
    localparam int PRODUCT_LEVELS = levels_needed(PRODUCT_ROWS);

    logic [WIDTH-1:0] product_row [PRODUCT_ROWS];

    always_comb begin
        logic [5:0]              tap;
        logic signed [WIDTH-1:0] once;
        logic signed [WIDTH-1:0] minus;
        logic signed [WIDTH-1:0] minus_triple;

        product_row[0] = base_e66;
        product_row[1] = WIDTH'(signed'(~entry_e66[MEAN_LSB +: 8])) << 5;

        for (int j = 0; j < NUM_TAPS; j++) begin
            tap = entry_e66[6*j +: 6];
            once = WIDTH'(past_e66[j]);
            minus = WIDTH'(minus_e66[j]);
            minus_triple = WIDTH'(minus_triple_e66[j]);

            case (tap[1:0])
                2'd0: product_row[2+3*j] = '0;
                2'd1: product_row[2+3*j] = minus;
                2'd2: product_row[2+3*j] = minus <<< 1;
                default: product_row[2+3*j] = minus_triple;
            endcase

            case (tap[3:2])
                2'd0: product_row[3+3*j] = '0;
                2'd1: product_row[3+3*j] = minus <<< 2;
                2'd2: product_row[3+3*j] = minus <<< 3;
                default: product_row[3+3*j] = minus_triple <<< 2;
            endcase

            case (tap[5:4])
                2'b00: product_row[4+3*j] = '0;
                2'b01: product_row[4+3*j] = minus <<< 4;
                2'b10: product_row[4+3*j] = once <<< 5;
                default: product_row[4+3*j] = once <<< 4;
            endcase
        end
    end

    // Carry-save reduction of the products, three rows to two per level
    for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_product_level
        logic [WIDTH-1:0] rows [PRODUCT_ROWS];

        if (level == 0) begin : g_first
            for (genvar r = 0; r < PRODUCT_ROWS; r++) begin : g_row
                assign rows[r] = product_row[r];
            end
        end else begin : g_next
            localparam int GROUPS = rows_left(PRODUCT_ROWS, level - 1) / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : g_adder
                assign {rows[2*g+1], rows[2*g]} = compress(g_product_level[level-1].rows[3*g],
                                                           g_product_level[level-1].rows[3*g+1],
                                                           g_product_level[level-1].rows[3*g+2]);
            end

            for (genvar r = 3 * GROUPS; r < PRODUCT_ROWS; r++) begin : g_pass
                assign rows[r-GROUPS] = g_product_level[level-1].rows[r];
            end

            for (genvar r = PRODUCT_ROWS - GROUPS; r < PRODUCT_ROWS; r++) begin : g_unused
                assign rows[r] = '0;
            end
        end
    end

    // Steps of the updates ahead
    // For every step that the update two ahead (older) and the one just ahead
    // (younger) can take, the change of each field is worked out from the
    // entry and their sample signs, clamps included. The residual then moves
    // by -change * y for a tap and -32 * change for the mean.
    logic [NUM_TAPS-1:0] positive_e67;
    logic [NUM_TAPS-1:0] negative_e67;
    logic [NUM_TAPS-1:0] positive_e68;
    logic [NUM_TAPS-1:0] negative_e68;
    logic signed [2:0] tap_change [3][3][NUM_TAPS];
    logic signed [2:0] mean_change [3][3];

    always_comb begin
        logic signed [5:0] tap;
        logic signed [7:0] mean;
        logic signed [1:0] older_step;
        logic signed [1:0] younger_step;
        logic              at_max;
        logic              at_min;

        for (int older = 0; older < 3; older++) begin
            for (int younger = 0; younger < 3; younger++) begin
                for (int j = 0; j < NUM_TAPS; j++) begin
                    tap = entry_e66[6*j +: 6];
                    older_step = clamped_step((older == RISE && positive_e68[j]) || (older == FALL && negative_e68[j]),
                                              (older == RISE && negative_e68[j]) || (older == FALL && positive_e68[j]),
                                              tap == 6'sd31,
                                              tap == -6'sd32);
                    at_max = (tap == 6'sd31 && older_step == 2'sd0) || (tap == 6'sd30 && older_step == 2'sd1);
                    at_min = (tap == -6'sd32 && older_step == 2'sd0) || (tap == -6'sd31 && older_step == -2'sd1);
                    younger_step = clamped_step((younger == RISE && positive_e67[j]) || (younger == FALL && negative_e67[j]),
                                                (younger == RISE && negative_e67[j]) || (younger == FALL && positive_e67[j]),
                                                at_max,
                                                at_min);
                    tap_change[older][younger][j] = 3'(older_step) + 3'(younger_step);
                end

                mean = entry_e66[MEAN_LSB +: 8];
                older_step = clamped_step(older == RISE, older == FALL, mean == 8'sd127, mean == -8'sd128);
                at_max = (mean == 8'sd127 && older_step == 2'sd0) || (mean == 8'sd126 && older_step == 2'sd1);
                at_min = (mean == -8'sd128 && older_step == 2'sd0) || (mean == -8'sd127 && older_step == -2'sd1);
                younger_step = clamped_step(younger == RISE, younger == FALL, at_max, at_min);
                mean_change[older][younger] = 3'(older_step) + 3'(younger_step);
            end
        end
    end

    // Correction rows, reduced to two per step pair
    localparam int CORRECTION_LEVELS = levels_needed(CORRECTION_ROWS);

    logic [WIDTH-1:0] correction_sum [3][3];
    logic [WIDTH-1:0] correction_carry [3][3];

    for (genvar older = 0; older < 3; older++) begin : g_older
        for (genvar younger = 0; younger < 3; younger++) begin : g_younger
            logic [WIDTH-1:0] correction_row [CORRECTION_ROWS];

            always_comb begin
                logic signed [WIDTH-1:0] once;
                logic signed [WIDTH-1:0] minus;

                for (int j = 0; j < NUM_TAPS; j++) begin
                    once = WIDTH'(past_e66[j]);
                    minus = WIDTH'(minus_e66[j]);
                    case (tap_change[older][younger][j])
                        3'sd1: correction_row[j] = minus;
                        3'sd2: correction_row[j] = minus <<< 1;
                        -3'sd1: correction_row[j] = once;
                        -3'sd2: correction_row[j] = once <<< 1;
                        default: correction_row[j] = '0;
                    endcase
                end

                case (mean_change[older][younger])
                    3'sd1: correction_row[NUM_TAPS] = -WIDTH'(32);
                    3'sd2: correction_row[NUM_TAPS] = -WIDTH'(64);
                    -3'sd1: correction_row[NUM_TAPS] = WIDTH'(32);
                    -3'sd2: correction_row[NUM_TAPS] = WIDTH'(64);
                    default: correction_row[NUM_TAPS] = '0;
                endcase
            end

            for (genvar level = 0; level <= CORRECTION_LEVELS; level++) begin : g_level
                logic [WIDTH-1:0] rows [CORRECTION_ROWS];

                if (level == 0) begin : g_first
                    for (genvar r = 0; r < CORRECTION_ROWS; r++) begin : g_row
                        assign rows[r] = correction_row[r];
                    end
                end else begin : g_next
                    localparam int GROUPS = rows_left(CORRECTION_ROWS, level - 1) / 3;

                    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
                        assign {rows[2*g+1], rows[2*g]} = compress(g_level[level-1].rows[3*g],
                                                                   g_level[level-1].rows[3*g+1],
                                                                   g_level[level-1].rows[3*g+2]);
                    end

                    for (genvar r = 3 * GROUPS; r < CORRECTION_ROWS; r++) begin : g_pass
                        assign rows[r-GROUPS] = g_level[level-1].rows[r];
                    end

                    for (genvar r = CORRECTION_ROWS - GROUPS; r < CORRECTION_ROWS; r++) begin : g_unused
                        assign rows[r] = '0;
                    end
                end
            end

            assign correction_sum[older][younger] = g_level[CORRECTION_LEVELS].rows[0];
            assign correction_carry[older][younger] = g_level[CORRECTION_LEVELS].rows[1];
        end
    end

    // Sums, edge 67
    logic                 younger_chain_e67;
    logic                 older_chain_e67;
    logic                 older_rise_e67;
    logic                 older_fall_e67;
    logic                 rise;
    logic                 fall;
    logic [31:0]          stored_e67;
    logic [WIDTH-1:0]     sum_e67;
    logic [WIDTH-1:0]     carry_e67;
    logic [WIDTH-1:0]     correction_sum_e67 [3][3];
    logic [WIDTH-1:0]     correction_carry_e67 [3][3];

    always_ff @(posedge pipe_clk) begin
        host_e67 <= host_e66;
        host_write_e67 <= host_write_e66;
        index_e67 <= index_e66;
        younger_chain_e67 <= younger_chain_e66;
        older_chain_e67 <= older_chain_e66;
        older_rise_e67 <= older_chain_e66 & rise;
        older_fall_e67 <= older_chain_e66 & fall;
        stored_e67 <= entry_e66;
        sum_e67 <= g_product_level[PRODUCT_LEVELS].rows[0];
        carry_e67 <= g_product_level[PRODUCT_LEVELS].rows[1];
        for (int older = 0; older < 3; older++) begin
            for (int younger = 0; younger < 3; younger++) begin
                correction_sum_e67[older][younger] <= correction_sum[older][younger];
                correction_carry_e67[older][younger] <= correction_carry[older][younger];
            end
        end
        positive_e67 <= positive_e66;
        negative_e67 <= negative_e66;
    end

    // The older update's step is known now, and it picks one row of sums.
    // Its result sits in the broadcast registers.
    logic [1:0]       older_step_index;
    logic [WIDTH-1:0] residual [3];

    always_comb begin
        if (older_rise_e67) begin
            older_step_index = 2'(RISE);
        end else if (older_fall_e67) begin
            older_step_index = 2'(FALL);
        end else begin
            older_step_index = 2'(NONE);
        end
    end

    for (genvar younger = 0; younger < 3; younger++) begin : g_residual
        assign residual[younger] = sum_e67 + carry_e67 +
                                   correction_sum_e67[older_step_index][younger] +
                                   correction_carry_e67[older_step_index][younger];
    end

    // Step, edge 68
    logic              younger_chain_e68;
    logic              younger_rise_e68;
    logic              younger_fall_e68;
    logic [31:0]       stored_e68;
    logic [WIDTH-1:0]  residual_e68 [3];

    always_ff @(posedge pipe_clk) begin
        host_e68 <= host_e67;
        host_write_e68 <= host_write_e67;
        index_e68 <= index_e67;
        younger_chain_e68 <= younger_chain_e67;
        younger_rise_e68 <= younger_chain_e67 & rise;
        younger_fall_e68 <= younger_chain_e67 & fall;
        stored_e68 <= older_chain_e67 ? tw_data : stored_e67;
        for (int step = 0; step < 3; step++) begin
            residual_e68[step] <= residual[step];
        end
        positive_e68 <= positive_e67;
        negative_e68 <= negative_e67;
    end

    // Back-to-back updates of one entry close their loop here. The flags of
    // all three sums are formed at once, the younger update's sign picks one
    // set, and its result is taken from the broadcast registers.
    logic [31:0] entry_e68;
    logic [4:0]  variance;
    logic        variant_rise [3];
    logic        variant_fall [3];
    logic        variant_up [3];
    logic        variant_down [3];
    logic [1:0]  younger_step_index;
    logic        variance_up;
    logic        variance_down;

    assign entry_e68 = younger_chain_e68 ? tw_data : stored_e68;
    assign variance = entry_e68[VARIANCE_LSB +: 5];

    // Variance step
    // r * r > MEDIAN[v] exactly when |r| > floor(sqrt(MEDIAN[v])), and
    // r * r < MEDIAN[v] exactly when |r| < ceil(sqrt(MEDIAN[v])). No bound
    // exceeds 10, so |r| is saturated at 15, and the clamp of r to 255 never
    // matters. MEDIAN[0] is 0, so v never steps down from 0.
    logic [3:0] above_bound [32];
    logic [3:0] below_bound [32];

    for (genvar v = 0; v < 32; v++) begin : g_bound
        localparam logic [3:0] ABOVE = 4'(root_floor(median(v)));
        localparam logic [3:0] BELOW = 4'(root_ceiling(median(v)));

        assign above_bound[v] = ABOVE;
        assign below_bound[v] = BELOW;
    end

    for (genvar step = 0; step < 3; step++) begin : g_variant
        logic signed [16:0] residual_value;
        logic signed [11:0] rounded;
        logic [3:0]         magnitude;

        assign residual_value = residual_e68[step];
        assign rounded = residual_value[16:5];
        assign variant_rise[step] = residual_value > 17'sd16;
        assign variant_fall[step] = residual_value < 17'sd16;

        always_comb begin
            if (rounded > 12'sd14 || rounded < -12'sd14) begin
                magnitude = 4'd15;
            end else if (rounded < 12'sd0) begin
                magnitude = 4'(5'd0 - rounded[4:0]);
            end else begin
                magnitude = rounded[3:0];
            end
        end

        assign variant_up[step] = magnitude > above_bound[variance];
        assign variant_down[step] = magnitude < below_bound[variance];
    end

    always_comb begin
        if (younger_rise_e68) begin
            younger_step_index = 2'(RISE);
        end else if (younger_fall_e68) begin
            younger_step_index = 2'(FALL);
        end else begin
            younger_step_index = 2'(NONE);
        end
    end

    assign rise = variant_rise[younger_step_index];
    assign fall = variant_fall[younger_step_index];
    assign variance_up = variant_up[younger_step_index];
    assign variance_down = variant_down[younger_step_index];

    // Updated entry
    logic [31:0] entry_next;

    always_comb begin
        logic signed [5:0] tap;
        logic signed [7:0] mean;
        logic              tap_up;
        logic              tap_down;

        entry_next = entry_e68;

        for (int j = 0; j < NUM_TAPS; j++) begin
            tap = entry_e68[6*j +: 6];
            tap_up = (rise & positive_e68[j]) | (fall & negative_e68[j]);
            tap_down = (rise & negative_e68[j]) | (fall & positive_e68[j]);
            if (tap_up && tap != 6'sd31) begin
                entry_next[6*j +: 6] = tap + 6'sd1;
            end else if (tap_down && tap != -6'sd32) begin
                entry_next[6*j +: 6] = tap - 6'sd1;
            end
        end

        mean = entry_e68[MEAN_LSB +: 8];
        if (rise && mean != 8'sd127) begin
            entry_next[MEAN_LSB +: 8] = mean + 8'sd1;
        end else if (fall && mean != -8'sd128) begin
            entry_next[MEAN_LSB +: 8] = mean - 8'sd1;
        end

        if (variance_up && variance != 5'd31) begin
            entry_next[VARIANCE_LSB +: 5] = variance + 5'd1;
        end else if (variance_down) begin
            entry_next[VARIANCE_LSB +: 5] = variance - 5'd1;
        end
    end

    // Write broadcast, edge 69
    always_ff @(posedge clk) begin
        if (rst) begin
            tw_en <= 1'b0;
            host_done <= 1'b0;
        end else begin
            tw_en <= valid_e68 & writes_e68;
            host_done <= valid_e68 & host_e68;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (valid_e68) begin
            tw_index <= index_e68;
            tw_data <= host_write_e68 ? host_wdata_held : entry_next;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (valid_e68 && host_e68 && !host_write_e68) begin
            host_rdata <= entry_e68;
        end
    end

endmodule
