// Input side of the detector. The sample and neighbor ports are registered
// with no logic ahead of the flops, neighbor words wait in a 16-word skew FIFO,
// and each valid pair takes the oldest waiting word to form its two neighbor
// contexts. Every cycle's record also enters a delay line on the 32x46 macro,
// which hands it to the LMS unit exactly 64 cycles later, and a mark of
// whether the FIFO's alignment was lost in that cycle follows it in a
// register line of the same length.
module input_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,
    input  logic        sample_valid,
    input  logic [15:0] sample_data,
    input  logic        neighbor_valid,
    input  logic [3:0]  neighbor_bits,
    input  logic [1:0]  set_sel,
    input  logic        fifo_flush,
    input  logic        align_lost,
    output logic        pair_valid_e1,
    output logic [15:0] samples_e1,
    output logic [3:0]  ctx0_e1,
    output logic [3:0]  ctx1_e1,
    output logic [1:0]  set_e1,
    output logic        fifo_overflow,
    output logic        fifo_underflow,
    output logic [4:0]  fifo_level,
    output logic        dly_valid,
    output logic [15:0] dly_samples,
    output logic [3:0]  dly_neighbor,
    output logic [1:0]  dly_set,
    output logic        dly_misaligned
);

    // Port registers, edge 1
    logic        sample_valid_q;
    logic [15:0] sample_data_q;
    logic        neighbor_valid_q;
    logic [3:0]  neighbor_bits_q;

    always_ff @(posedge clk) begin
        sample_valid_q <= sample_valid;
        sample_data_q <= sample_data;
        neighbor_valid_q <= neighbor_valid;
        neighbor_bits_q <= neighbor_bits;
    end

    assign pair_valid_e1 = sample_valid_q & ~rst;
    assign samples_e1 = sample_data_q;
    assign set_e1 = set_sel;

    // Skew FIFO
    // A flush empties the FIFO on the edge that acts on the host write. The
    // pair reading on that edge still gets its word, and a word arriving on it
    // is dropped without an overflow. Errors are not registered here, so that
    // the status bits see them on the edge they happen.
    logic [3:0] fifo_word [16];
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic       fifo_empty;
    logic       fifo_full;
    logic       word_arrives;
    logic       push;
    logic       pop;

    assign fifo_empty = (fifo_level == 5'd0);
    assign fifo_full = fifo_level[4];
    assign word_arrives = neighbor_valid_q & ~rst & ~fifo_flush;
    assign pop = pair_valid_e1 & ~fifo_empty;
    assign push = word_arrives & (~fifo_full | pop);
    assign fifo_overflow = word_arrives & ~push;
    assign fifo_underflow = pair_valid_e1 & fifo_empty;

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_word[write_pointer] <= neighbor_bits_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || fifo_flush) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_level <= '0;
        end else begin
            write_pointer <= write_pointer + 4'(push);
            read_pointer <= read_pointer + 4'(pop);
            fifo_level <= fifo_level + 5'(push) - 5'(pop);
        end
    end

    // Neighbor contexts
    // An empty FIFO gives the pair a word of zeros, and the history takes the
    // zeros too, so later pairs see exactly what this one used.
    logic [3:0] neighbor_word;
    logic       upper_history;
    logic       lower_history;

    assign neighbor_word = fifo_empty ? 4'd0 : fifo_word[read_pointer];

    always_ff @(posedge clk) begin
        if (rst) begin
            upper_history <= 1'b0;
            lower_history <= 1'b0;
        end else if (pair_valid_e1) begin
            upper_history <= neighbor_word[2];
            lower_history <= neighbor_word[3];
        end
    end

    assign ctx0_e1 = {neighbor_word[0], neighbor_word[1], upper_history, lower_history};
    assign ctx1_e1 = {neighbor_word[2], neighbor_word[3], neighbor_word[0], neighbor_word[1]};

    // Delay line write
    // Rows 0 to 30 form a loop of 62 cycles. Each row is read in the cycle
    // before it is rewritten, and the read register and the output register
    // make up the last two cycles of the 64. Row 31 is never used.
    localparam int LAST_ROW = 30;

    logic [22:0] record;
    logic [22:0] record_held;
    logic        write_phase;
    logic [4:0]  row;

    assign record = {pair_valid_e1, set_e1, neighbor_word, samples_e1};

    always_ff @(posedge clk) begin
        record_held <= record;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_phase <= 1'b0;
            row <= '0;
        end else begin
            write_phase <= ~write_phase;
            if (write_phase) begin
                row <= (row == 5'(LAST_ROW)) ? 5'd0 : row + 5'd1;
            end
        end
    end

    logic [45:0] line_word;

    ram_1r1w_32x46 u_delay_line (
        .clk  (clk),
        .ren  (~write_phase),
        .raddr(row),
        .rdata(line_word),
        .wen  (write_phase),
        .waddr(row),
        .wdata({record, record_held}),
        .wmask({46{1'b1}})
    );

    // Delay line read, edge 65
    // The older record of a word goes straight to the output register and the
    // newer one waits a cycle in its own register.
    logic [22:0] newer_record;
    logic [21:0] delayed_record;
    logic [5:0]  fill_count;
    logic        line_filled;

    always_ff @(posedge clk) begin
        if (write_phase) begin
            newer_record <= line_word[45:23];
        end
    end

    always_ff @(posedge clk) begin
        delayed_record <= write_phase ? line_word[21:0] : newer_record[21:0];
    end

    // Rows still hold records from before the last reset until the loop has
    // been rewritten, so the valid bit is masked for the first 64 cycles.
    assign line_filled = (fill_count == 6'd63);

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_count <= '0;
        end else if (!line_filled) begin
            fill_count <= fill_count + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            dly_valid <= 1'b0;
        end else begin
            dly_valid <= line_filled & (write_phase ? line_word[22] : newer_record[22]);
        end
    end

    // Alignment mark, edge 2 to edge 65
    // A cycle is marked from the edge of an underflow or overflow through the
    // edge of the flush that ends it, so the pair that reads the FIFO on the
    // flush edge is marked too. The macro's word has no spare bit, so the mark
    // takes its own line of 64 registers. Like the record, it means nothing
    // for the first 64 cycles after a reset, while dly_valid is masked.
    logic        misaligned;
    logic [63:0] mark_line;

    assign misaligned = align_lost | fifo_overflow | fifo_underflow;

    always_ff @(posedge clk) begin
        mark_line <= {mark_line[62:0], misaligned};
    end

    assign dly_misaligned = mark_line[63];

    assign dly_set = delayed_record[21:20];
    assign dly_neighbor = delayed_record[19:16];
    assign dly_samples = delayed_record[15:0];

endmodule
