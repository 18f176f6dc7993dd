// Warehou-NPD detector top level

module npd_detector #(
    parameter int NUM_TAPS = 1
) (
    input  logic         det_clk,
    input  logic         det_rst_n,
    input  logic         sample_valid,
    input  logic [15:0]  sample_data,
    input  logic         neighbor_valid,
    input  logic [3:0]   neighbor_bits,
    output logic         decision_valid,
    output logic [1:0]   decision_bits,
    input  logic         decoder_in_valid,
    input  logic [143:0] decoder_in_data,
    output logic         decoder_out_valid,
    output logic [143:0] decoder_out_data,
    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    input  logic         scan_enable,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Reset registers
    logic det_rst_n_q;
    logic fab_rst_n_q;
    logic det_rst;
    logic fab_rst;

    always_ff @(posedge det_clk) begin
        det_rst_n_q <= det_rst_n;
    end

    always_ff @(posedge fab_clk) begin
        fab_rst_n_q <= fab_rst_n;
    end

    assign det_rst = ~det_rst_n_q;
    assign fab_rst = ~fab_rst_n_q;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Configuration
    logic        lms_en;
    logic [1:0]  set_sel;
    logic [5:0]  cand_weight;
    logic        fifo_flush;
    logic        align_lost;
    logic        fifo_overflow;
    logic        fifo_underflow;
    logic [4:0]  fifo_level;
    logic        host_req;
    logic        host_write;
    logic [8:0]  host_index;
    logic [31:0] host_wdata;
    logic        host_done;
    logic [31:0] host_rdata;

    // Bridge crossing
    logic        req;
    logic [11:0] held_addr;
    logic        held_write;
    logic [31:0] held_wdata;
    logic        ack;
    logic        det_ready;
    logic [31:0] held_rdata;

    ahb_slave u_ahb_slave (
        .clk            (fab_clk),
        .rst            (fab_rst),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .req            (req),
        .held_addr      (held_addr),
        .held_write     (held_write),
        .held_wdata     (held_wdata),
        .ack_async      (ack),
        .det_ready_async(det_ready),
        .held_rdata     (held_rdata)
    );

    config_regs #(
        .NUM_TAPS(NUM_TAPS)
    ) u_config_regs (
        .clk           (det_clk),
        .rst           (det_rst),
        .scan_enable   (scan_enable),
        .req_async     (req),
        .held_addr     (held_addr),
        .held_write    (held_write),
        .held_wdata    (held_wdata),
        .ack           (ack),
        .held_rdata    (held_rdata),
        .det_ready     (det_ready),
        .lms_en        (lms_en),
        .set_sel       (set_sel),
        .cand_weight   (cand_weight),
        .fifo_flush    (fifo_flush),
        .align_lost    (align_lost),
        .fifo_overflow (fifo_overflow),
        .fifo_underflow(fifo_underflow),
        .fifo_level    (fifo_level),
        .host_req      (host_req),
        .host_write    (host_write),
        .host_index    (host_index),
        .host_wdata    (host_wdata),
        .host_done     (host_done),
        .host_rdata    (host_rdata)
    );

    // Input alignment
    logic        pair_valid_e1;
    logic [15:0] samples_e1;
    logic [3:0]  ctx0_e1;
    logic [3:0]  ctx1_e1;
    logic [1:0]  set_e1;
    logic        dly_valid;
    logic [15:0] dly_samples;
    logic [3:0]  dly_neighbor;
    logic [1:0]  dly_set;
    logic        dly_misaligned;

    input_align u_input_align (
        .clk           (det_clk),
        .rst           (det_rst),
        .scan_enable   (scan_enable),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .neighbor_valid(neighbor_valid),
        .neighbor_bits (neighbor_bits),
        .set_sel       (set_sel),
        .fifo_flush    (fifo_flush),
        .align_lost    (align_lost),
        .pair_valid_e1 (pair_valid_e1),
        .samples_e1    (samples_e1),
        .ctx0_e1       (ctx0_e1),
        .ctx1_e1       (ctx1_e1),
        .set_e1        (set_e1),
        .fifo_overflow (fifo_overflow),
        .fifo_underflow(fifo_underflow),
        .fifo_level    (fifo_level),
        .dly_valid     (dly_valid),
        .dly_samples   (dly_samples),
        .dly_neighbor  (dly_neighbor),
        .dly_set       (dly_set),
        .dly_misaligned(dly_misaligned)
    );

    // Table read
    logic         tw_en;
    logic [8:0]   tw_index;
    logic [31:0]  tw_data;
    logic [255:0] entries0_e3;
    logic [255:0] entries1_e3;
    logic         pair_valid_e3;
    logic [15:0]  samples_e2;

    table_read u_table_read (
        .clk          (det_clk),
        .rst          (det_rst),
        .scan_enable  (scan_enable),
        .pair_valid_e1(pair_valid_e1),
        .samples_e1   (samples_e1),
        .ctx0_e1      (ctx0_e1),
        .ctx1_e1      (ctx1_e1),
        .set_e1       (set_e1),
        .tw_en        (tw_en),
        .tw_index     (tw_index),
        .tw_data      (tw_data),
        .entries0_e3  (entries0_e3),
        .entries1_e3  (entries1_e3),
        .pair_valid_e3(pair_valid_e3),
        .samples_e2   (samples_e2)
    );

    // Branch metrics
    logic [319:0] metrics_e7;
    logic         metrics_valid_e7;

    bm_array #(
        .NUM_TAPS(NUM_TAPS)
    ) u_bm_array (
        .clk             (det_clk),
        .rst             (det_rst),
        .scan_enable     (scan_enable),
        .pair_valid_e3   (pair_valid_e3),
        .samples_e2      (samples_e2),
        .entries0_e3     (entries0_e3),
        .entries1_e3     (entries1_e3),
        .cand_weight     (cand_weight),
        .metrics_e7      (metrics_e7),
        .metrics_valid_e7(metrics_valid_e7)
    );

    // Add-compare-select and survivors
    logic [31:0]  win;
    logic         step_valid;
    logic [223:0] path_metrics;
    logic         oldest_valid;
    logic [31:0]  oldest_bits;
    logic         best_valid;
    logic [1:0]   best_bits;

    acs_radix4 u_acs_radix4 (
        .clk             (det_clk),
        .rst             (det_rst),
        .scan_enable     (scan_enable),
        .metrics_e7      (metrics_e7),
        .metrics_valid_e7(metrics_valid_e7),
        .win             (win),
        .step_valid      (step_valid),
        .path_metrics    (path_metrics)
    );

    survivor_exchange u_survivor_exchange (
        .clk         (det_clk),
        .rst         (det_rst),
        .win         (win),
        .step_valid  (step_valid),
        .oldest_valid(oldest_valid),
        .oldest_bits (oldest_bits)
    );

    best_state u_best_state (
        .clk         (det_clk),
        .rst         (det_rst),
        .path_metrics(path_metrics),
        .oldest_valid(oldest_valid),
        .oldest_bits (oldest_bits),
        .best_valid  (best_valid),
        .best_bits   (best_bits)
    );

    // Decision port registers, edge 42
    always_ff @(posedge det_clk) begin
        decision_valid <= best_valid & ~det_rst;
        decision_bits <= best_bits;
    end

    // LMS adaptation
    lms_adapt #(
        .NUM_TAPS(NUM_TAPS)
    ) u_lms_adapt (
        .clk             (det_clk),
        .rst             (det_rst),
        .scan_enable     (scan_enable),
        .lms_en          (lms_en),
        .cand_weight     (cand_weight),
        .dly_valid       (dly_valid),
        .dly_samples     (dly_samples),
        .dly_neighbor    (dly_neighbor),
        .dly_set         (dly_set),
        .dly_misaligned  (dly_misaligned),
        .decision_valid_q(decision_valid),
        .decision_bits_q (decision_bits),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_index      (host_index),
        .host_wdata      (host_wdata),
        .host_done       (host_done),
        .host_rdata      (host_rdata),
        .tw_en           (tw_en),
        .tw_index        (tw_index),
        .tw_data         (tw_data)
    );

    // Decoder bus
    decoder_pipe u_decoder_pipe (
        .clk              (det_clk),
        .rst              (det_rst),
        .decoder_in_valid (decoder_in_valid),
        .decoder_in_data  (decoder_in_data),
        .decoder_out_valid(decoder_out_valid),
        .decoder_out_data (decoder_out_data)
    );

endmodule
