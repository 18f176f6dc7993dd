// Top-level testbench of the Warehou-NPD detector
module npd_detector_tb;

  localparam real FAB_PERIOD_NS = 5.0;
  localparam real SETTLE_NS = 1.0;
  localparam int HISTORY = 64;
  localparam int DECISION_DELAY = 41;
  localparam int LINES_MAX = 1 << 17;
  localparam int TABLE_ENTRIES = 512;
  localparam int TRANSFERS_MAX = 1024;
  localparam int STALL_LIMIT = 400;
  localparam int REPORT_LIMIT = 30;
  localparam int RACE_PAIRS = 600;
  localparam int CHECK_PAIRS = 100;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SET = 12'h004;
  localparam logic [11:0] ADDR_CAND_WEIGHT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INFO = 12'h010;
  localparam logic [11:0] ADDR_BRIDGE_STATUS = 12'h020;
  localparam logic [11:0] ADDR_TABLE = 12'h800;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // Ports
  logic det_clk = 1'b0;
  logic det_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [15:0] sample_data = '0;
  logic neighbor_valid = 1'b0;
  logic [3:0] neighbor_bits = '0;
  logic decision_valid;
  logic [1:0] decision_bits;
  logic decoder_in_valid = 1'b0;
  logic [143:0] decoder_in_data = '0;
  logic decoder_out_valid;
  logic [143:0] decoder_out_data;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Interconnect. HREADY comes from the slave that owns the data phase, and from the default slave,
  // which is always ready, when the block does not.
  logic block_owns_data_phase = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      block_owns_data_phase <= 1'b0;
    else if (ahb_hready)
      block_owns_data_phase <= ahb_hsel;
  end

  assign ahb_hready = block_owns_data_phase ? ahb_hreadyout : 1'b1;

  npd_detector dut (.*);

  // Run settings
  real period_ns;
  int fab_offset_ps;
  real fab_offset_ns;
  string test_name;
  string case_name;
  int errors;
  int num_taps;
  real deadline;

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic stop_run(input string message);
    fail(message);
    $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic arm_watchdog(input real nanoseconds);
    deadline = $realtime + nanoseconds;
  endtask

  // Detector-side monitors
  longint det_edges;
  bit pair_history [HISTORY];
  bit decoder_valid_history [HISTORY];
  logic [143:0] decoder_data_history [HISTORY];
  longint last_low_edge;
  longint earlier_low_edge;
  bit monitors_on;
  int decoder_valid_percent;
  int decoder_latency_max;
  bit collecting;
  int collected_pairs;
  int collected_zero_pairs;
  int collected_one_pairs;

  always @(posedge det_clk) begin
    int slot;
    det_edges = det_edges + 1;
    slot = int'(det_edges % HISTORY);
    pair_history[slot] = sample_valid && det_rst_n;
    decoder_valid_history[slot] = decoder_in_valid && det_rst_n;
    decoder_data_history[slot] = decoder_in_data;
    if (!det_rst_n) begin
      earlier_low_edge = last_low_edge;
      last_low_edge = det_edges;
    end
  end

  // A pair in flight is lost when det_rst_n is sampled low on any edge after it was accepted,
  // except the edge that loads the output register itself.
  always @(negedge det_clk) begin
    longint now_edge;
    longint recent_low;
    bit expected;
    now_edge = det_edges;
    if (monitors_on && now_edge > DECISION_DELAY) begin
      recent_low = (last_low_edge == now_edge) ? earlier_low_edge : last_low_edge;
      expected = pair_history[int'((now_edge - DECISION_DELAY) % HISTORY)] && recent_low < now_edge - (DECISION_DELAY - 1);
      if (decision_valid !== expected)
        fail($sformatf("decision_valid is %b after edge %0d, expected %b", decision_valid, now_edge, expected));

      expected = decoder_valid_history[int'((now_edge - 1) % HISTORY)];
      if (decoder_out_valid !== expected)
        fail($sformatf("decoder_out_valid is %b after edge %0d, expected %b", decoder_out_valid, now_edge, expected));
      else if (expected && decoder_out_data !== decoder_data_history[int'((now_edge - 1) % HISTORY)])
        fail($sformatf("decoder_out_data after edge %0d is %h, expected %h", now_edge, decoder_out_data,
                       decoder_data_history[int'((now_edge - 1) % HISTORY)]));

      if (decoder_out_valid) begin
        for (int delay = 1; delay < 8; delay++) begin
          if (decoder_valid_history[int'((now_edge - delay) % HISTORY)] &&
              decoder_out_data === decoder_data_history[int'((now_edge - delay) % HISTORY)]) begin
            if (delay + 1 > decoder_latency_max)
              decoder_latency_max = delay + 1;
            break;
          end
        end
      end
    end

    if (collecting && decision_valid) begin
      collected_pairs++;
      if (decision_bits == 2'b00)
        collected_zero_pairs++;
      if (decision_bits == 2'b11)
        collected_one_pairs++;
    end
  end

  // Decoder bus traffic
  always @(negedge det_clk) begin
    decoder_in_valid = $urandom_range(99) < decoder_valid_percent;
    decoder_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // AHB-Lite master
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit error;
    int waits;
    real accepted_at;
    real completed_at;
  } transfer_t;

  transfer_t transfers [TRANSFERS_MAX];
  event address_taking;

  task automatic set_transfer(input int index, input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                              input bit select = 1'b1);
    transfers[index].select = select;
    transfers[index].trans = trans;
    transfers[index].write = write;
    transfers[index].address = address;
    transfers[index].size = size;
    transfers[index].write_data = data;
    transfers[index].read_data = '0;
    transfers[index].error = 1'b0;
    transfers[index].waits = 0;
    transfers[index].accepted_at = 0.0;
    transfers[index].completed_at = 0.0;
  endtask

  task automatic drive_address(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'($urandom);
    end else begin
      ahb_hsel = transfers[index].select;
      ahb_htrans = transfers[index].trans;
      ahb_hwrite = transfers[index].write;
      ahb_haddr = transfers[index].address;
      ahb_hsize = transfers[index].size;
    end
  endtask

  // Runs transfers 0 to count-1 back to back. One process serves every call, because Verilator
  // inlines each task call and the bench would otherwise take many minutes to compile.
  int ahb_count;
  bit ahb_busy;

  task automatic ahb_run(input int count);
    ahb_count = count;
    ahb_busy = 1'b1;
    wait (!ahb_busy);
  endtask

  initial begin
    ahb_busy = 1'b0;
    forever begin
      wait (ahb_busy);
      ahb_serve(ahb_count);
      ahb_busy = 1'b0;
    end
  end

  // Inputs change on the falling edge of fab_clk and outputs are read shortly after it, so they
  // hold what the next rising edge will sample. A fabric reset ends the call.
  task automatic ahb_serve(input int count);
    int next;
    int address_slot;
    int data_slot;
    int finished;
    int stalled;
    bit ready;
    bit response;
    bit error_started;
    logic [31:0] read_data;

    next = 0;
    address_slot = -1;
    data_slot = -1;
    finished = 0;
    stalled = 0;
    error_started = 1'b0;

    @(negedge fab_clk);
    drive_address(0);
    address_slot = 0;
    next = 1;
    #(SETTLE_NS);
    ready = ahb_hready;
    response = block_owns_data_phase && ahb_hresp;
    read_data = ahb_hrdata;
    if (ready)
      -> address_taking;

    while (finished < count) begin
      @(negedge fab_clk);
      if (ready) begin
        if (data_slot >= 0) begin
          transfers[data_slot].read_data = read_data;
          transfers[data_slot].error = response;
          transfers[data_slot].completed_at = $realtime - FAB_PERIOD_NS / 2.0;
          finished++;
        end
        if (address_slot >= 0)
          transfers[address_slot].accepted_at = $realtime - FAB_PERIOD_NS / 2.0;
        data_slot = address_slot;
        error_started = 1'b0;
        stalled = 0;
        if (next < count) begin
          drive_address(next);
          address_slot = next;
          next++;
        end else begin
          drive_address(-1);
          address_slot = -1;
        end
        if (data_slot >= 0)
          ahb_hwdata = transfers[data_slot].write ? transfers[data_slot].write_data : $urandom;
      end else begin
        stalled++;
        if (data_slot >= 0)
          transfers[data_slot].waits++;
        if (stalled > STALL_LIMIT)
          stop_run($sformatf("AHB transfer to %h stalled for %0d fab_clk cycles", ahb_haddr, stalled));
      end

      #(SETTLE_NS);
      if (!fab_rst_n) begin
        drive_address(-1);
        return;
      end
      ready = ahb_hready;
      response = block_owns_data_phase && ahb_hresp;
      read_data = ahb_hrdata;
      if (ready && address_slot == 0)
        -> address_taking;

      // Two-cycle ERROR
      if (data_slot >= 0) begin
        if (response && !ready) begin
          if (error_started)
            fail("ERROR response held HREADYOUT low for more than one cycle");
          error_started = 1'b1;
        end else if (response && ready) begin
          if (!error_started)
            fail($sformatf("ERROR to %h completed without its first cycle", transfers[data_slot].address));
        end else if (error_started) begin
          fail($sformatf("ERROR to %h dropped HRESP in its second cycle", transfers[data_slot].address));
        end
      end
      if (ahb_hresp && (data_slot < 0 || !block_owns_data_phase))
        fail("HRESP is ERROR with no transfer to the block in its data phase");
    end
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size = SIZE_WORD);
    set_transfer(0, write, address, data, size);
    ahb_run(1);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb_single(1'b1, address, data);
    if (transfers[0].error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_single(1'b0, address, '0);
    data = transfers[0].read_data;
    if (transfers[0].error)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  function automatic logic [11:0] table_address(input int index);
    return ADDR_TABLE + 12'(index * 4);
  endfunction

  // Detector reset and det_ready
  real ready_seen_at;

  // After a detector reset the bridge's copy of det_ready can still read 1 for a few cycles,
  // so we also wait for DET_RESET, which is set when that copy falls.
  task automatic wait_detector_ready(input bit after_reset);
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_single(1'b0, ADDR_BRIDGE_STATUS, '0);
      value = transfers[0].read_data;
      if (transfers[0].error)
        fail("BRIDGE_STATUS read got ERROR");
      if (transfers[0].waits != 0)
        fail($sformatf("BRIDGE_STATUS read took %0d wait states", transfers[0].waits));
      if (value[1] && (value[0] || !after_reset)) begin
        ready_seen_at = transfers[0].completed_at;
        return;
      end
    end
    stop_run($sformatf("BRIDGE_STATUS reads %h, waiting for DET_READY%s", value, after_reset ? " and DET_RESET" : ""));
  endtask

  task automatic clear_detector_reset_flag();
    expect_register(ADDR_BRIDGE_STATUS, 32'h3, "BRIDGE_STATUS after a detector reset");
    write_register(ADDR_BRIDGE_STATUS, 32'h1);
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after clearing DET_RESET");
  endtask

  task automatic detector_reset(input int width);
    @(negedge det_clk);
    det_rst_n = 1'b0;
    repeat (width) @(negedge det_clk);
    det_rst_n = 1'b1;
    wait_detector_ready(1'b1);
    clear_detector_reset_flag();
  endtask

  task automatic drive_idle_stream();
    det_rst_n = 1'b1;
    sample_valid = 1'b0;
    sample_data = 16'($urandom);
    neighbor_valid = 1'b0;
    neighbor_bits = 4'($urandom);
  endtask

  task automatic power_on_reset();
    logic [31:0] value;
    det_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (3) @(negedge det_clk);
    monitors_on = 1'b1;
    repeat (20) @(negedge det_clk);
    det_rst_n = 1'b1;
    repeat (2) @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // First cycle after the fabric reset
    ahb_single(1'b0, ADDR_BRIDGE_STATUS, '0);
    if (transfers[0].error || transfers[0].waits > 2)
      stop_run($sformatf("first BRIDGE_STATUS read after reset: error %b, %0d wait states", transfers[0].error,
                         transfers[0].waits));
    wait_detector_ready(1'b0);
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after power-on reset");
    read_register(ADDR_INFO, value);
    num_taps = int'(value[1:0]);
    if (value[31:16] !== 16'h0 || value[15:8] !== 8'h01 || value[7:2] !== 6'h0 || num_taps == 0)
      stop_run($sformatf("INFO reads %h, expected version 1 and NUM_TAPS 1 to 3", value));
  endtask

  // Test vectors
  logic [25:0] stim_lines [LINES_MAX];
  int mark_barrier [LINES_MAX];
  logic [3:0] out_lines [LINES_MAX];
  logic [3:0] decision_lines [LINES_MAX];
  logic [3:0] nogap_lines [LINES_MAX];
  logic [1:0] played_decisions [LINES_MAX];
  logic [31:0] config_values [8];
  logic [32:0] table_start [TABLE_ENTRIES];
  logic [32:0] table_final [TABLE_ENTRIES];

  int stream_lines;
  int played_count;
  int longest_run;
  int first_pair_line;
  int first_decision_line;
  real stream_start_ns;
  real stream_end_ns;
  bit stream_playing;
  longint stream_first_edge;

  bit expect_overflow;
  bit expect_underflow;
  bit expect_reset;
  bit expect_align_lost;
  bit expect_lms;
  int expect_level;
  logic [31:0] status_after [LINES_MAX];
  int error_lines [$];
  int flush_marks [$];
  int enable_marks [$];

  // Every accepted pair of the stream, with the neighbor contexts of the word it takes
  int pair_count;
  int pair_line [LINES_MAX];
  bit pair_misaligned [LINES_MAX];
  logic [3:0] pair_context [LINES_MAX][2];
  logic [31:0] table_read [TABLE_ENTRIES];

  // Lines that a file leaves out keep an impossible value, so a short or missing file shows
  function automatic bit load_case(input string name, input bit with_nogap);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      config_values[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "config.hex"}, config_values, 0, 6);
    if (config_values[6] == 32'hFFFF_FFFF || config_values[4] == 0 || config_values[4] + 64 > LINES_MAX) begin
      fail($sformatf("%sconfig.hex is missing or out of range", folder));
      return 1'b0;
    end
    stream_lines = int'(config_values[4]);
    if (config_values[6] != config_values[4] + 64)
      fail($sformatf("%sconfig.hex gives %0d output lines for %0d stimulus lines", folder, config_values[6], config_values[4]));

    for (int i = 0; i < stream_lines + 64; i++) begin
      stim_lines[i] = 26'h3FF_FFFF;
      out_lines[i] = 4'hF;
      decision_lines[i] = 4'hF;
      nogap_lines[i] = 4'hF;
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_start[i] = 33'h1_0000_0000;
      table_final[i] = 33'h1_0000_0000;
    end
    $readmemh({folder, "stim.hex"}, stim_lines, 0, stream_lines - 1);
    $readmemh({folder, "out.hex"}, out_lines, 0, stream_lines + 63);
    $readmemh({folder, "decisions.hex"}, decision_lines);
    $readmemh({folder, "table.hex"}, table_start, 0, TABLE_ENTRIES - 1);
    $readmemh({folder, "table_final.hex"}, table_final, 0, TABLE_ENTRIES - 1);
    if (with_nogap)
      $readmemh({folder, "decisions_nogap.hex"}, nogap_lines, 0, int'(config_values[5]) - 1);

    for (int i = 0; i < stream_lines; i++)
      if (stim_lines[i][25]) begin
        fail($sformatf("%sstim.hex ends at line %0d", folder, i));
        return 1'b0;
      end
    for (int i = 0; i < stream_lines + 64; i++)
      if (out_lines[i][3]) begin
        fail($sformatf("%sout.hex ends at line %0d", folder, i));
        return 1'b0;
      end
    for (int i = 0; i < TABLE_ENTRIES; i++)
      if (table_start[i][32] || table_final[i][32]) begin
        fail($sformatf("%stable.hex or table_final.hex ends at line %0d", folder, i));
        return 1'b0;
      end
    for (int i = 0; i < int'(config_values[5]); i++)
      if (decision_lines[i][3]) begin
        fail($sformatf("%sdecisions.hex ends at line %0d", folder, i));
        return 1'b0;
      end
    if (with_nogap)
      for (int i = 0; i < int'(config_values[5]); i++)
        if (nogap_lines[i][3]) begin
          fail($sformatf("%sdecisions_nogap.hex ends at line %0d", folder, i));
          return 1'b0;
        end
    return 1'b1;
  endfunction

  // Skew FIFO level, status bits and LMS_EN after the stream, edge by edge as the alignment
  // rules give them. A marked CTRL write is judged with ALIGN_LOST as the edge before left it,
  // and the pair and word of the previous line come after it on the same edge.
  //
  // The same pass gives each mark its barrier, the last line after which the bench may place
  // the write: a reset, a FIFO error, the previous mark or, for a mark in an idle stretch, the
  // last line with a pair or a word. It also follows the words through the FIFO, so each pair
  // gets its contexts and a misaligned flag, set from the edge of an error through the edge of
  // the flush that ends it. In a recovery the host clears both sticky bits after each flush.
  function automatic void predict_status(input bit lms_start, input bit recovery);
    int level;
    int head;
    int last_event;
    int last_active;
    bit error_now;
    bit lost_before;
    logic [3:0] fifo_words [16];
    logic [3:0] taken;
    logic [3:0] neighbor_before;
    logic [25:0] line;
    logic [25:0] previous;
    level = 0;
    head = 0;
    last_event = -1;
    last_active = -1;
    neighbor_before = 4'h0;
    pair_count = 0;
    error_lines.delete();
    flush_marks.delete();
    enable_marks.delete();
    expect_overflow = 1'b0;
    expect_underflow = 1'b0;
    expect_align_lost = 1'b0;
    expect_reset = 1'b0;
    expect_lms = lms_start;
    for (int edge_index = 0; edge_index <= stream_lines; edge_index++) begin
      line = (edge_index < stream_lines) ? stim_lines[edge_index] : 26'h040_0000;
      previous = (edge_index > 0) ? stim_lines[edge_index - 1] : 26'h040_0000;
      error_now = 1'b0;
      lost_before = expect_align_lost;
      taken = 4'h0;
      if (edge_index < stream_lines)
        mark_barrier[edge_index] = -1;

      // Reset sampled on the line before
      if (!previous[22]) begin
        level = 0;
        neighbor_before = 4'h0;
        expect_overflow = 1'b0;
        expect_underflow = 1'b0;
        expect_align_lost = 1'b0;
        expect_lms = 1'b0;
        expect_reset = 1'b1;
        last_event = edge_index - 1;
        status_after[edge_index] = 32'h0;
        continue;
      end

      if (line[24] || line[23])
        expect_lms = line[23] && !expect_align_lost;
      if (line[24] && recovery) begin
        expect_overflow = 1'b0;
        expect_underflow = 1'b0;
      end
      if (previous[21]) begin
        if (level == 0) begin
          expect_underflow = 1'b1;
          error_now = 1'b1;
        end else begin
          taken = fifo_words[head];
          head = (head + 1) % 16;
          level--;
        end
      end
      if (line[24]) begin
        level = 0;
      end else if (previous[4]) begin
        if (level == 16) begin
          expect_overflow = 1'b1;
          error_now = 1'b1;
        end else begin
          fifo_words[(head + level) % 16] = previous[3:0];
          level++;
        end
      end
      if (error_now) begin
        expect_align_lost = 1'b1;
        expect_lms = 1'b0;
        last_event = edge_index - 1;
        error_lines.push_back(edge_index - 1);
      end else if (line[24]) begin
        expect_align_lost = 1'b0;
      end
      if (previous[21] || previous[4])
        last_active = edge_index - 1;

      if (previous[21]) begin
        pair_line[pair_count] = edge_index - 1;
        pair_misaligned[pair_count] = lost_before || error_now;
        pair_context[pair_count][0] = {taken[0], taken[1], neighbor_before[2], neighbor_before[3]};
        pair_context[pair_count][1] = {taken[2], taken[3], taken[0], taken[1]};
        neighbor_before = taken;
        pair_count++;
      end

      if (line[24] || line[23]) begin
        if (line[22] && (line[21] || line[4]))
          mark_barrier[edge_index] = last_event;
        else
          mark_barrier[edge_index] = (last_event > last_active) ? last_event : last_active;
        last_event = edge_index;
        if (line[24])
          flush_marks.push_back(edge_index);
        else
          enable_marks.push_back(edge_index);
      end
      status_after[edge_index] = {19'h0, 5'(level), 5'h0, expect_align_lost, expect_underflow, expect_overflow};
    end
    expect_level = level;
  endfunction

  // Line i is driven before stream edge i, and out.hex line i is compared right after it
  task automatic play_stream(input int lines);
    int run;
    int shown;
    logic [3:0] expected;
    logic [25:0] line;
    run = 0;
    shown = 0;
    played_count = 0;
    longest_run = 0;
    first_pair_line = -1;
    first_decision_line = -1;
    stream_playing = 1'b1;
    arm_watchdog((lines + 400) * period_ns * 2.0 + 20000.0);

    for (int j = 0; j <= lines + 64; j++) begin
      @(negedge det_clk);
      if (j > 0) begin
        expected = out_lines[j - 1];
        if (decision_valid !== expected[2] || (expected[2] && decision_bits !== expected[1:0])) begin
          shown++;
          if (shown <= 10)
            fail($sformatf("%s line %0d: decision_valid %b bits %b, expected %b %b", case_name, j - 1,
                           decision_valid, decision_bits, expected[2], expected[1:0]));
          else
            errors++;
        end
        if (decision_valid) begin
          played_decisions[played_count] = decision_bits;
          played_count++;
          if (first_decision_line < 0)
            first_decision_line = j - 1;
          run++;
          if (run > longest_run)
            longest_run = run;
        end else begin
          run = 0;
        end
      end
      if (j < lines) begin
        line = stim_lines[j];
        det_rst_n = line[22];
        sample_valid = line[21];
        sample_data = line[20:5];
        neighbor_valid = line[4];
        neighbor_bits = line[3:0];
        if (first_pair_line < 0 && line[22] && line[21])
          first_pair_line = j;
      end else begin
        drive_idle_stream();
      end
      if (j == 0) begin
        stream_start_ns = $realtime;
        stream_first_edge = det_edges + 1;
      end
    end
    stream_end_ns = $realtime;
    stream_playing = 1'b0;
  endtask

  task automatic load_table(input bit wanted [TABLE_ENTRIES]);
    int count;
    count = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++)
      if (wanted[i]) begin
        set_transfer(count, 1'b1, table_address(i), table_start[i][31:0]);
        count++;
      end
    if (count == 0)
      return;
    ahb_run(count);
    for (int i = 0; i < count; i++)
      if (transfers[i].error)
        fail($sformatf("table write to %h got ERROR", transfers[i].address));
  endtask

  // Every loaded entry is read back, so an update that the model never made shows too
  task automatic compare_table(input bit loaded [TABLE_ENTRIES]);
    int count;
    int changed;
    int index;
    count = 0;
    changed = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (loaded[i]) begin
        set_transfer(count, 1'b0, table_address(i), '0);
        count++;
      end
      if (table_final[i] != table_start[i])
        changed++;
    end
    if (count == 0)
      return;
    ahb_run(count);
    for (int i = 0; i < count; i++) begin
      index = int'((transfers[i].address - ADDR_TABLE) >> 2);
      table_read[index] = transfers[i].read_data;
      if (transfers[i].error)
        fail($sformatf("table read of entry %0d got ERROR", index));
      else if (transfers[i].read_data !== table_final[index][31:0])
        fail($sformatf("%s: entry %0d reads %h, expected %h (loaded %h)", case_name, index,
                       transfers[i].read_data, table_final[index][31:0], table_start[index][31:0]));
    end
    $display("%s: %0d table entries read back, %0d of them changed by LMS", case_name, count, changed);
  endtask

  task automatic check_decision_list(input int count, input bit from_nogap);
    logic [3:0] expected;
    int shown;
    shown = 0;
    if (played_count != count)
      fail($sformatf("%s: %0d valid decisions, expected %0d%s", case_name, played_count, count,
                     from_nogap ? " (stream without gaps)" : ""));
    for (int i = 0; i < count && i < played_count; i++) begin
      expected = from_nogap ? nogap_lines[i] : decision_lines[i];
      if (played_decisions[i] !== expected[1:0]) begin
        shown++;
        if (shown <= 5)
          fail($sformatf("%s: decision %0d is %b, expected %b%s", case_name, i, played_decisions[i], expected[1:0],
                         from_nogap ? " (stream without gaps)" : ""));
      end
    end
  endtask

  task automatic check_status_after_case(input int case_set, input int case_weight);
    logic [31:0] status;
    logic [31:0] expected_status;
    expected_status = {19'h0, 5'(expect_level), 5'h0, expect_align_lost, expect_underflow, expect_overflow};
    read_register(ADDR_STATUS, status);
    if (status !== expected_status)
      fail($sformatf("%s: STATUS reads %h, expected %h", case_name, status, expected_status));
    expect_register(ADDR_CTRL, {31'h0, expect_lms}, {case_name, ": CTRL after the stream"});
    if (expect_reset) begin
      expect_register(ADDR_SET, 32'h0, {case_name, ": SET after a detector reset"});
      expect_register(ADDR_CAND_WEIGHT, 32'h0, {case_name, ": CAND_WEIGHT after a detector reset"});
      clear_detector_reset_flag();
    end else begin
      expect_register(ADDR_SET, 32'(case_set), {case_name, ": SET after the stream"});
      expect_register(ADDR_CAND_WEIGHT, 32'(case_weight), {case_name, ": CAND_WEIGHT after the stream"});
      expect_register(ADDR_BRIDGE_STATUS, 32'h2, {case_name, ": BRIDGE_STATUS after the stream"});
    end

    // Sticky bits clear by writing one and ALIGN_LOST is read-only. While ALIGN_LOST is set
    // LMS_EN stays 0, even in the write that flushes, and LMS runs again once enabled after it.
    if (expect_overflow || expect_underflow) begin
      write_register(ADDR_STATUS, {30'h0, expect_underflow, 1'b0});
      expect_register(ADDR_STATUS, {19'h0, 5'(expect_level), 5'h0, expect_align_lost, 1'b0, expect_overflow},
                      {case_name, ": STATUS after clearing FIFO_UNDERFLOW"});
      write_register(ADDR_STATUS, 32'h5);
      expect_register(ADDR_STATUS, {19'h0, 5'(expect_level), 5'h0, expect_align_lost, 2'h0},
                      {case_name, ": STATUS after clearing both"});
      if (expect_align_lost) begin
        write_register(ADDR_CTRL, 32'h1);
        expect_register(ADDR_CTRL, 32'h0, {case_name, ": CTRL after setting LMS_EN while ALIGN_LOST"});
        write_register(ADDR_CTRL, 32'h3);
        expect_register(ADDR_CTRL, 32'h0, {case_name, ": CTRL after a flush that sets LMS_EN"});
        expect_register(ADDR_STATUS, 32'h0, {case_name, ": STATUS after the flush"});
      end
      write_register(ADDR_CTRL, 32'h1);
      expect_register(ADDR_CTRL, 32'h1, {case_name, ": CTRL after enabling LMS again"});
      write_register(ADDR_CTRL, 32'h0);
    end
  endtask

  // Host writes of CTRL marked in stim.hex. The case gives the same result for any edge after
  // the mark's barrier up to the mark, so we write once the stream has passed the barrier and
  // only require the write to be complete by the marked edge.
  task automatic ctrl_writes_during_stream();
    int attempts;
    longint done_edge;
    logic [31:0] value;
    for (int k = 0; k < stream_lines; k++) begin
      if (stim_lines[k][24] || stim_lines[k][23]) begin
        value = {30'h0, stim_lines[k][24], stim_lines[k][23]};
        while (det_edges - stream_first_edge <= mark_barrier[k])
          @(negedge det_clk);
        attempts = 0;
        do begin
          ahb_single(1'b1, ADDR_CTRL, value);
          attempts++;
          if (attempts > 100)
            stop_run($sformatf("%s: CTRL write for line %0d still gets ERROR", case_name, k));
        end while (transfers[0].error);
        done_edge = det_edges - stream_first_edge;
        $display("%s: CTRL write of %0h done by stream edge %0d, %0d edges after line %0d, marked for edge %0d",
                 case_name, value, done_edge, done_edge - mark_barrier[k], mark_barrier[k], k);
        if (done_edge > k)
          fail($sformatf("%s: CTRL write done by stream edge %0d, after the marked edge %0d", case_name,
                         done_edge, k));
      end
    end
  endtask

  // Stream edges around a time. Edge i of the stream samples line i, half a cycle after the
  // falling edge on which play_stream drove it.
  function automatic int edge_after(input real at_ns);
    return int'($floor((at_ns - stream_start_ns - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  function automatic int edge_before(input real at_ns);
    return edge_after(at_ns) - 1;
  endfunction

  // A register write whose address phase is taken at at_ns raises req one fab_clk edge later
  // at the earliest. The request synchronizer needs two det_clk edges and the detector acts on
  // the second edge after that.
  function automatic int earliest_action(input real at_ns);
    return edge_after(at_ns + FAB_PERIOD_NS) + 3;
  endfunction

  // The acknowledge rises on the edge that acts. Two fab_clk edges pass it through its
  // synchronizer, the bridge's state takes it on the third and HREADYOUT on the fourth, so a
  // transfer that completes at done_ns acted within the fab_clk cycle that ends three before.
  function automatic int acted_from(input real done_ns);
    return edge_after(done_ns - 4.0 * FAB_PERIOD_NS);
  endfunction

  function automatic int acted_by(input real done_ns);
    return edge_before(done_ns - 3.0 * FAB_PERIOD_NS);
  endfunction

  // Host recovery from each FIFO error, as fast as the bus allows: read STATUS, flush, clear
  // the sticky bits and set LMS_EN, back to back. Where the streams stopped with the error, the
  // host flushes at once, sets LMS_EN as soon as its mark allows and clears the sticky bits
  // last. The flush and LMS_EN writes stand for the marks of the case, so each must act inside
  // the range that the mark allows.
  int exposed_least;
  int exposed_most;
  int exposed_blind;
  int recovery_first_line [$];
  int recovery_last_line [$];
  int enable_earliest [$];
  int enable_latest [$];

  function automatic void check_marked_write(input int recovery, input transfer_t write, input int mark);
    int earliest;
    int latest;
    earliest = earliest_action(write.accepted_at);
    latest = edge_before(write.completed_at);
    if (earliest < mark_barrier[mark] + 2 || latest > mark)
      fail($sformatf("%s: recovery %0d writes CTRL = %0h on an edge from %0d to %0d, outside %0d to %0d", case_name,
                     recovery, write.write_data, earliest, latest, mark_barrier[mark] + 2, mark));
  endfunction

  task automatic recovery_host();
    transfer_t flush_write;
    transfer_t enable_write;
    string status_read;
    int read_earliest;
    int read_latest;
    bit status_seen;
    exposed_least = 0;
    exposed_most = 0;
    exposed_blind = 0;
    recovery_first_line.delete();
    recovery_last_line.delete();
    enable_earliest.delete();
    enable_latest.delete();
    if (error_lines.size() == 0 || error_lines.size() != flush_marks.size() || error_lines.size() != enable_marks.size()) begin
      fail($sformatf("%s: %0d FIFO errors, %0d flush marks and %0d LMS_EN marks", case_name, error_lines.size(),
                     flush_marks.size(), enable_marks.size()));
      return;
    end

    foreach (error_lines[k]) begin
      while (det_edges - stream_first_edge <= error_lines[k])
        @(negedge det_clk);
      if (mark_barrier[flush_marks[k]] == error_lines[k]) begin
        set_transfer(0, 1'b1, ADDR_CTRL, 32'h2);
        ahb_run(1);
        flush_write = transfers[0];
        while (det_edges - stream_first_edge <= mark_barrier[enable_marks[k]])
          @(negedge det_clk);
        set_transfer(0, 1'b1, ADDR_CTRL, 32'h1);
        set_transfer(1, 1'b1, ADDR_STATUS, 32'h3);
        ahb_run(2);
        enable_write = transfers[0];
        status_read = "not read";
        if (flush_write.error || transfers[0].error || transfers[1].error)
          fail($sformatf("%s: recovery %0d got ERROR", case_name, k));
      end else begin
        set_transfer(0, 1'b0, ADDR_STATUS, '0);
        set_transfer(1, 1'b1, ADDR_CTRL, 32'h2);
        set_transfer(2, 1'b1, ADDR_STATUS, 32'h3);
        set_transfer(3, 1'b1, ADDR_CTRL, 32'h1);
        ahb_run(4);
        flush_write = transfers[1];
        enable_write = transfers[3];
        status_read = $sformatf("%h", transfers[0].read_data);
        for (int i = 0; i < 4; i++)
          if (transfers[i].error)
            fail($sformatf("%s: recovery %0d, transfer %0d to %h got ERROR", case_name, k, i, transfers[i].address));

        // STATUS as some edge of the read left it
        read_earliest = earliest_action(transfers[0].accepted_at) - 1;
        read_latest = edge_before(transfers[0].completed_at);
        status_seen = 1'b0;
        for (int e = read_earliest; e <= read_latest; e++)
          if (e >= 0 && e < stream_lines && transfers[0].read_data === status_after[e])
            status_seen = 1'b1;
        if (!status_seen)
          fail($sformatf("%s: recovery %0d reads STATUS %h, expected %h", case_name, k, transfers[0].read_data,
                         status_after[read_latest]));
      end

      // Each write must act from two edges after its mark's barrier to the mark, as the
      // generator allows, so these checks take the widest bounds
      check_marked_write(k, flush_write, flush_marks[k]);
      check_marked_write(k, enable_write, enable_marks[k]);

      recovery_first_line.push_back(error_lines[k]);
      recovery_last_line.push_back(flush_marks[k]);
      enable_earliest.push_back(acted_from(enable_write.completed_at));
      enable_latest.push_back(acted_by(enable_write.completed_at));
      $display("%s: recovery %0d from the error on line %0d: STATUS %s, flush on edge %0d to %0d, CTRL = 1 on edge %0d to %0d",
               case_name, k, error_lines[k], status_read, acted_from(flush_write.completed_at),
               acted_by(flush_write.completed_at), enable_earliest[k], enable_latest[k]);
    end
  endtask

  function automatic bit decided_bit(input int n);
    if (n < 0)
      return 1'b0;
    return played_decisions[n / 2][n % 2];
  endfunction

  // Misaligned pairs and the table. A pair registered on edge t reaches the LMS input on edge
  // t + 64 and writes on edge t + 69. A misaligned pair is exposed when LMS_EN was set again by
  // edge t + 64 and the three cycles before it held valid pairs, so that only the misaligned
  // check keeps it from adapting. The case gives misaligned pairs contexts that no aligned pair
  // reads, with entries in which every update adds one to the mean, so the read-back means
  // count their updates.
  int pair_entry [LINES_MAX];
  int pair_exposure [LINES_MAX];

  task automatic count_misaligned_updates(input int case_set);
    int aligned_contexts;
    int updates;
    int extra;
    int slot;
    int n;
    int shown;
    bit full_window;

    aligned_contexts = 0;
    for (int m = 0; m < pair_count; m++)
      if (!pair_misaligned[m])
        aligned_contexts |= (1 << pair_context[m][0]) | (1 << pair_context[m][1]);

    // Entry that each exposed pair would update, from the decisions the bench saw
    for (int m = 0; m < pair_count && m < played_count; m++) begin
      pair_exposure[m] = 0;
      if (!pair_misaligned[m])
        continue;
      full_window = 1'b1;
      for (int back = 1; back <= 3; back++)
        if (pair_line[m] < back || !stim_lines[pair_line[m] - back][21] || !stim_lines[pair_line[m] - back][22])
          full_window = 1'b0;
      slot = m % 2;
      n = 2 * m + slot;
      pair_entry[m] = 128 * case_set + 8 * int'(pair_context[m][slot]) + 4 * decided_bit(n) + 2 * decided_bit(n - 1)
                      + decided_bit(n - 3);
      foreach (recovery_first_line[k])
        if (full_window && pair_line[m] >= recovery_first_line[k] && pair_line[m] <= recovery_last_line[k]
            && pair_line[m] + 64 >= enable_earliest[k]) begin
          pair_exposure[m] = (pair_line[m] + 64 >= enable_latest[k]) ? 2 : 1;
          exposed_most++;
          if (pair_exposure[m] == 2)
            exposed_least++;
          if (aligned_contexts[pair_context[m][slot]])
            exposed_blind++;
        end
    end

    updates = 0;
    shown = 0;
    for (int index = 128 * case_set; index < 128 * case_set + 128; index++) begin
      if (aligned_contexts[(index % 128) / 8])
        continue;
      extra = int'($signed(table_read[index][6 * num_taps +: 8])) - int'($signed(table_final[index][6 * num_taps +: 8]));
      updates += extra;
      if (extra != 0 && shown < 5) begin
        shown++;
        $display("%s: entry %0d took %0d updates from misaligned pairs, of these exposed pairs:", case_name, index, extra);
        for (int m = 0; m < pair_count && m < played_count; m++)
          if (pair_exposure[m] == 2 && pair_entry[m] == index)
            $display("%s:   pair on line %0d, update due on edge %0d", case_name, pair_line[m], pair_line[m] + 69);
          else if (pair_exposure[m] == 1 && pair_entry[m] == index)
            $display("%s:   pair on line %0d, update due on edge %0d if LMS_EN was set at the earliest", case_name,
                     pair_line[m], pair_line[m] + 69);
      end
    end

    $display("%s: %0d LMS updates from pairs read while misaligned (%0d to %0d pairs exposed by the recovery timing)",
             case_name, updates, exposed_least, exposed_most);
    if (updates != 0)
      fail($sformatf("%s: %0d LMS updates from pairs read while misaligned", case_name, updates));
    if (exposed_least == 0)
      fail($sformatf("%s: no misaligned pair reached the LMS input after LMS_EN was set again, so the count shows nothing",
                     case_name));
    if (exposed_blind != 0)
      fail($sformatf("%s: %0d exposed pairs read contexts that aligned pairs read too, so the count misses them", case_name,
                     exposed_blind));
  endtask

  // One case of tests/cases, from reset to the table read-back
  task automatic run_case(input string name, input bit with_nogap, input bit fabric_resets = 1'b0);
    bit loaded [TABLE_ENTRIES];
    bit recovery;
    int case_set;
    int case_weight;
    int valid_lines;

    case_name = name;
    recovery = name == "align_recovery";
    if (!load_case(name, with_nogap))
      return;
    if (config_values[0] != 32'(num_taps)) begin
      fail($sformatf("%s was made for NUM_TAPS %0d, the design has %0d", name, config_values[0], num_taps));
      return;
    end
    case_weight = int'(config_values[1][5:0]);
    case_set = int'(config_values[2][1:0]);
    arm_watchdog(200000.0);

    detector_reset(20);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      loaded[i] = recovery || (i / 128 == case_set) || (i / 128 == 0) || (table_final[i] != table_start[i]);
    load_table(loaded);
    write_register(ADDR_CAND_WEIGHT, 32'(case_weight));
    write_register(ADDR_SET, 32'(case_set));
    write_register(ADDR_CTRL, {31'h0, config_values[3][0]});
    expect_register(ADDR_CAND_WEIGHT, 32'(case_weight), {name, ": CAND_WEIGHT"});
    expect_register(ADDR_SET, 32'(case_set), {name, ": SET"});
    expect_register(ADDR_CTRL, {31'h0, config_values[3][0]}, {name, ": CTRL"});
    predict_status(config_values[3][0], recovery);
    repeat ($urandom_range(3, 30)) @(negedge det_clk);

    // Far ahead until the stream starts, so the CTRL writer waits
    stream_first_edge = longint'(1) << 40;
    fork
      play_stream(stream_lines);
      if (fabric_resets)
        fabric_resets_during_stream(case_set);
      if (recovery)
        recovery_host();
      else
        ctrl_writes_during_stream();
    join

    valid_lines = 0;
    for (int i = 0; i < stream_lines + 64; i++)
      if (out_lines[i][2])
        valid_lines++;
    if (valid_lines != int'(config_values[5]))
      fail($sformatf("%s: out.hex holds %0d decisions, config.hex says %0d", name, valid_lines, config_values[5]));
    check_decision_list(valid_lines, 1'b0);
    if (with_nogap)
      check_decision_list(int'(config_values[5]), 1'b1);

    repeat (100) @(negedge det_clk);
    compare_table(loaded);
    if (recovery)
      count_misaligned_updates(case_set);
    check_status_after_case(case_set, case_weight);
    $display("%s: %0d stimulus lines, %0d decisions", name, stream_lines, played_count);
  endtask

  // Workload figures
  task automatic report_workload();
    real throughput;
    if (longest_run == 0 || first_pair_line < 0 || first_decision_line < 0) begin
      fail("workload gave no decisions");
      return;
    end
    throughput = 2.0 * longest_run * 1000.0 / (longest_run * period_ns);
    $display("FIGURE throughput_mbps %0d", int'(throughput));
    $display("FIGURE latency_cycles %0d", first_decision_line + 1 - first_pair_line);
    $display("FIGURE decoder_latency_cycles %0d", decoder_latency_max);
    $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.1f", stream_end_ns);
  endtask

  // Register map and AHB-Lite responses
  task automatic run_ahb_test();
    logic [31:0] value;
    logic [31:0] info;
    logic [31:0] entry_one;
    int waits;

    read_register(ADDR_INFO, info);
    expect_register(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_register(ADDR_SET, 32'h0, "SET reset value");
    expect_register(ADDR_CAND_WEIGHT, 32'h0, "CAND_WEIGHT reset value");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS reset value");

    // Access types
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    write_register(ADDR_SET, 32'hFFFF_FFFF);
    write_register(ADDR_CAND_WEIGHT, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_INFO, 32'hFFFF_FFFF);
    write_register(ADDR_BRIDGE_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after writing ones");
    expect_register(ADDR_SET, 32'h3, "SET after writing ones");
    expect_register(ADDR_CAND_WEIGHT, 32'h3F, "CAND_WEIGHT after writing ones");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    expect_register(ADDR_INFO, info, "INFO after writing ones");
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after writing ones");
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_SET, 32'h2);
    write_register(ADDR_CAND_WEIGHT, 32'h15);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writing zero");
    expect_register(ADDR_SET, 32'h2, "SET after writing 2");
    expect_register(ADDR_CAND_WEIGHT, 32'h15, "CAND_WEIGHT after writing 15");
    write_register(ADDR_SET, 32'h1);
    write_register(ADDR_CAND_WEIGHT, 32'h2A);
    expect_register(ADDR_SET, 32'h1, "SET after writing 1");
    expect_register(ADDR_CAND_WEIGHT, 32'h2A, "CAND_WEIGHT after writing 2A");

    set_transfer(0, 1'b1, table_address(0), 32'hFFFF_FFFF);
    set_transfer(1, 1'b1, table_address(511), 32'h0000_0000);
    set_transfer(2, 1'b1, table_address(9'h155), 32'hA5A5_A5A5);
    set_transfer(3, 1'b1, table_address(9'h0AA), 32'h5A5A_5A5A);
    set_transfer(4, 1'b0, table_address(0), '0);
    set_transfer(5, 1'b0, table_address(511), '0);
    set_transfer(6, 1'b0, table_address(9'h155), '0);
    set_transfer(7, 1'b0, table_address(9'h0AA), '0);
    ahb_run(8);
    for (int i = 0; i < 8; i++)
      if (transfers[i].error)
        fail($sformatf("table access to %h got ERROR", transfers[i].address));
    for (int i = 0; i < 4; i++)
      if (transfers[i + 4].read_data !== transfers[i].write_data)
        fail($sformatf("table entry at %h reads %h, expected %h", transfers[i].address, transfers[i + 4].read_data,
                       transfers[i].write_data));

    // Wait states
    read_register(ADDR_SET, value);
    waits = transfers[0].waits;
    if (waits < 2)
      fail($sformatf("a detector-domain read took %0d wait states", waits));
    $display("detector-domain read: %0d wait states", waits);
    read_register(ADDR_BRIDGE_STATUS, value);
    if (transfers[0].waits != 0)
      fail("BRIDGE_STATUS read had wait states");

    // Unsupported transfers
    read_register(table_address(1), entry_one);
    check_rejected(1'b1, ADDR_SET, 3'd0);
    check_rejected(1'b1, ADDR_CAND_WEIGHT, 3'd1);
    check_rejected(1'b0, ADDR_CTRL, 3'd3);
    check_rejected(1'b1, ADDR_CTRL, 3'd5);
    check_rejected(1'b1, ADDR_SET, 3'd7);
    check_rejected(1'b1, table_address(0), 3'd0);
    check_rejected(1'b0, table_address(1), 3'd1);
    check_rejected(1'b1, 12'h005, SIZE_WORD);
    check_rejected(1'b1, 12'h006, SIZE_WORD);
    check_rejected(1'b0, 12'h00E, SIZE_WORD);
    check_rejected(1'b1, 12'h021, SIZE_WORD);
    check_rejected(1'b1, 12'h803, SIZE_WORD);
    check_rejected(1'b1, 12'h014, SIZE_WORD);
    check_rejected(1'b1, 12'h018, SIZE_WORD);
    check_rejected(1'b1, 12'h01C, SIZE_WORD);
    check_rejected(1'b1, 12'h024, SIZE_WORD);
    check_rejected(1'b1, 12'h030, SIZE_WORD);
    check_rejected(1'b1, 12'h400, SIZE_WORD);
    check_rejected(1'b1, 12'h7FC, SIZE_WORD);
    check_rejected(1'b0, 12'h014, SIZE_WORD);
    check_rejected(1'b0, 12'h7FC, SIZE_WORD);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after rejected transfers");
    expect_register(ADDR_SET, 32'h1, "SET after rejected transfers");
    expect_register(ADDR_CAND_WEIGHT, 32'h2A, "CAND_WEIGHT after rejected transfers");
    expect_register(table_address(0), 32'hFFFF_FFFF, "TABLE[0] after rejected transfers");
    expect_register(table_address(1), entry_one, "TABLE[1] after rejected transfers");
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after rejected transfers");

    // Back-to-back transfers
    set_transfer(0, 1'b1, ADDR_SET, 32'h2);
    set_transfer(1, 1'b0, ADDR_SET, '0, SIZE_WORD, TRANS_SEQ);
    set_transfer(2, 1'b1, ADDR_CAND_WEIGHT, 32'h33);
    set_transfer(3, 1'b0, ADDR_BRIDGE_STATUS, '0);
    set_transfer(4, 1'b0, ADDR_CAND_WEIGHT, '0, SIZE_WORD, TRANS_SEQ);
    set_transfer(5, 1'b1, table_address(9), 32'h1234_5678);
    set_transfer(6, 1'b0, table_address(9), '0);
    set_transfer(7, 1'b1, 12'h014, 32'h0);
    set_transfer(8, 1'b0, ADDR_SET, '0);
    set_transfer(9, 1'b1, ADDR_SET, 32'h0, 3'd0);
    set_transfer(10, 1'b0, ADDR_SET, '0);
    set_transfer(11, 1'b0, ADDR_INFO, '0);
    set_transfer(12, 1'b1, ADDR_BRIDGE_STATUS, 32'h1);
    set_transfer(13, 1'b0, ADDR_CAND_WEIGHT, '0);
    ahb_run(14);
    for (int i = 0; i < 14; i++)
      if (transfers[i].error != (i == 7 || i == 9))
        fail($sformatf("back-to-back transfer %0d to %h: error %b", i, transfers[i].address, transfers[i].error));
    if (transfers[1].read_data !== 32'h2 || transfers[8].read_data !== 32'h2 || transfers[10].read_data !== 32'h2)
      fail($sformatf("back-to-back SET reads %h %h %h, expected 2", transfers[1].read_data, transfers[8].read_data,
                     transfers[10].read_data));
    if (transfers[3].read_data !== 32'h2)
      fail($sformatf("back-to-back BRIDGE_STATUS reads %h", transfers[3].read_data));
    if (transfers[4].read_data !== 32'h33 || transfers[13].read_data !== 32'h33)
      fail($sformatf("back-to-back CAND_WEIGHT reads %h %h", transfers[4].read_data, transfers[13].read_data));
    if (transfers[6].read_data !== 32'h1234_5678)
      fail($sformatf("back-to-back TABLE[9] reads %h", transfers[6].read_data));
    if (transfers[11].read_data !== info)
      fail($sformatf("back-to-back INFO reads %h", transfers[11].read_data));

    // IDLE, BUSY and an unselected transfer do nothing
    set_transfer(0, 1'b1, ADDR_SET, 32'h0, SIZE_WORD, TRANS_IDLE);
    set_transfer(1, 1'b1, ADDR_SET, 32'h0, SIZE_WORD, TRANS_BUSY);
    set_transfer(2, 1'b1, ADDR_SET, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b0);
    set_transfer(3, 1'b1, ADDR_CAND_WEIGHT, 32'h0, 3'd0, TRANS_NONSEQ, 1'b0);
    ahb_run(4);
    for (int i = 0; i < 4; i++)
      if (transfers[i].error || transfers[i].waits != 0)
        fail($sformatf("idle or unselected transfer %0d: error %b, %0d wait states", i, transfers[i].error,
                       transfers[i].waits));
    expect_register(ADDR_SET, 32'h2, "SET after idle and unselected transfers");
    expect_register(ADDR_CAND_WEIGHT, 32'h33, "CAND_WEIGHT after idle and unselected transfers");

    check_fifo_status_bits();

    // Detector reset returns the configuration and keeps the table
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_SET, 32'h3);
    write_register(ADDR_CAND_WEIGHT, 32'h21);
    write_register(table_address(100), 32'hCAFE_F00D);
    @(negedge det_clk);
    det_rst_n = 1'b0;
    repeat (20) @(negedge det_clk);
    det_rst_n = 1'b1;
    wait_detector_ready(1'b1);
    expect_register(ADDR_BRIDGE_STATUS, 32'h3, "BRIDGE_STATUS after a detector reset");
    write_register(ADDR_BRIDGE_STATUS, 32'h2);
    expect_register(ADDR_BRIDGE_STATUS, 32'h3, "BRIDGE_STATUS after writing DET_READY");
    write_register(ADDR_BRIDGE_STATUS, 32'h1);
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after clearing DET_RESET");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a detector reset");
    expect_register(ADDR_SET, 32'h0, "SET after a detector reset");
    expect_register(ADDR_CAND_WEIGHT, 32'h0, "CAND_WEIGHT after a detector reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a detector reset");
    expect_register(table_address(100), 32'hCAFE_F00D, "TABLE[100] after a detector reset");
  endtask

  task automatic check_rejected(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_single(write, address, 32'hFFFF_FFFF, size);
    if (!transfers[0].error)
      fail($sformatf("%s of size %0d at %h was not rejected", write ? "write" : "read", size, address));
    else if (transfers[0].waits != 1)
      fail($sformatf("ERROR to %h took %0d cycles, expected two", address, transfers[0].waits + 1));
  endtask

  task automatic push_neighbor_words(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge det_clk);
      neighbor_valid = 1'b1;
      neighbor_bits = 4'($urandom);
    end
    @(negedge det_clk);
    drive_idle_stream();
  endtask

  task automatic push_pairs(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge det_clk);
      sample_valid = 1'b1;
      sample_data = 16'($urandom);
    end
    @(negedge det_clk);
    drive_idle_stream();
  endtask

  // STATUS bits driven from the ports
  task automatic check_fifo_status_bits();
    logic [31:0] value;
    bit pairs_done;

    write_register(ADDR_CTRL, 32'h1);
    push_neighbor_words(3);
    expect_register(ADDR_STATUS, 32'h0000_0300, "STATUS with three words waiting");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_0300, "STATUS after writing ones with no error");
    expect_register(ADDR_CTRL, 32'h1, "CTRL with three words waiting");

    push_neighbor_words(20);
    expect_register(ADDR_STATUS, 32'h0000_1005, "STATUS after an overflow");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after an overflow");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0000_1005, "STATUS after clearing the other bit");
    write_register(ADDR_STATUS, 32'h5);
    expect_register(ADDR_STATUS, 32'h0000_1004, "STATUS after clearing FIFO_OVERFLOW");

    // LMS_EN is refused until a flush clears ALIGN_LOST
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after setting LMS_EN while ALIGN_LOST");
    write_register(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a flush");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a flush of 16 words");
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after setting LMS_EN once aligned");

    push_pairs(17);
    expect_register(ADDR_STATUS, 32'h0000_0006, "STATUS after an underflow");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after an underflow");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h4, "STATUS after clearing FIFO_UNDERFLOW");
    write_register(ADDR_CTRL, 32'h3);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a flush that sets LMS_EN while ALIGN_LOST");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a flush of an empty FIFO");

    // Host writes against an underflow on every edge. A flush then meets an underflow on its
    // own edge or the next, so ALIGN_LOST stays set.
    pairs_done = 1'b0;
    fork
      begin
        push_pairs(600);
        pairs_done = 1'b1;
      end
      begin
        repeat (8) @(negedge det_clk);
        write_register(ADDR_CTRL, 32'h1);
        expect_register(ADDR_CTRL, 32'h0, "CTRL written during continuous underflow");
        write_register(ADDR_STATUS, 32'h2);
        read_register(ADDR_STATUS, value);
        if (value[1] !== 1'b1)
          fail($sformatf("STATUS reads %h after clearing during continuous underflow", value));
        write_register(ADDR_CTRL, 32'h3);
        expect_register(ADDR_CTRL, 32'h0, "CTRL after a flush during continuous underflow");
        read_register(ADDR_STATUS, value);
        if (value !== 32'h6)
          fail($sformatf("STATUS reads %h after a flush during continuous underflow, expected 6", value));
        if (pairs_done)
          fail("underflow traffic ended before the host writes");
      end
    join
    write_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_STATUS, 32'h4, "STATUS after the underflow traffic");
    write_register(ADDR_CTRL, 32'h2);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the flush that follows the underflow traffic");
  endtask

  // Detector reset pulses against configuration writes, table writes and table reads
  bit trial_reset_done;
  int trials_with_error;
  int trials_with_probe;
  real trial_pulse_start;
  real trial_first_high;

  // An offset of -1 starts the pulse before the edge that takes the address phase
  task automatic pulse_after_address(input int offset, input int width, input bit pair_with_word);
    @(address_taking);
    if (offset >= 0) begin
      @(posedge fab_clk);
      repeat (offset + 1) @(negedge det_clk);
    end else begin
      @(negedge det_clk);
    end
    det_rst_n = 1'b0;
    trial_pulse_start = $realtime;
    repeat (width) @(negedge det_clk);
    det_rst_n = 1'b1;
    trial_first_high = $realtime + period_ns / 2.0;

    // Ports in the first cycle after the reset
    neighbor_valid = 1'b1;
    neighbor_bits = 4'($urandom);
    sample_valid = pair_with_word;
    sample_data = 16'($urandom);
    trial_reset_done = 1'b1;
    @(negedge det_clk);
    neighbor_valid = 1'b0;
    sample_valid = !pair_with_word;
    sample_data = 16'($urandom);
    @(negedge det_clk);
    drive_idle_stream();
  endtask

  task automatic detector_reset_trial(input int kind, input int width, input int offset, input int trial);
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] again;
    bit pair_with_word;
    bit probe_done;
    bit probe_status;
    bit probe_error;
    int probe_waits;
    logic [31:0] probe_data;
    bit main_error;
    logic [31:0] main_data;
    real main_completed;

    pair_with_word = trial % 2 == 1;
    probe_status = (trial / 2) % 2 == 1;
    probe_done = 1'b0;
    probe_error = 1'b0;
    probe_waits = 0;
    probe_data = '0;
    old_value = $urandom;
    new_value = $urandom;
    if (kind == 0) begin
      target = (trial % 3 == 0) ? ADDR_CAND_WEIGHT : ADDR_SET;
      old_value = 32'h0;
      new_value = (target == ADDR_SET) ? 32'(1 + trial % 3) : 32'(1 + trial % 63);
    end else begin
      target = table_address(384 + trial % 128);
      write_register(target, old_value);
    end

    trial_reset_done = 1'b0;
    set_transfer(0, kind != 2, target, new_value);
    fork
      begin
        ahb_run(1);
        main_error = transfers[0].error;
        main_data = transfers[0].read_data;
        main_completed = transfers[0].completed_at;
        if (!trial_reset_done) begin
          wait (trial_reset_done);
          if (probe_status)
            set_transfer(0, 1'b0, ADDR_BRIDGE_STATUS, '0);
          else
            set_transfer(0, 1'b1, ADDR_CAND_WEIGHT, 32'h2A);
          ahb_run(1);
          probe_done = 1'b1;
          probe_error = transfers[0].error;
          probe_waits = transfers[0].waits;
          probe_data = transfers[0].read_data;
        end
      end
      pulse_after_address(offset, width, pair_with_word);
    join

    // Responses. The bridge's copy of det_ready falls within three fab_clk edges of the reset and
    // the ERROR that follows takes two cycles, so an OKAY later than 35 ns outlived det_ready.
    trials_with_error += int'(main_error);
    trials_with_probe += int'(probe_done);
    if (!main_error && main_completed > trial_pulse_start + 35.0)
      fail($sformatf("trial %0d: OKAY %0.1f ns after the detector reset began", trial, main_completed - trial_pulse_start));
    if (kind == 2 && !main_error && main_data !== old_value)
      fail($sformatf("trial %0d: table read returned %h, expected %h", trial, main_data, old_value));
    if (probe_done) begin
      if (probe_status) begin
        if (probe_error || probe_waits != 0)
          fail($sformatf("trial %0d: BRIDGE_STATUS after the reset: error %b, %0d wait states", trial, probe_error, probe_waits));
        if (width >= 20 && probe_data[1] !== 1'b0)
          fail($sformatf("trial %0d: DET_READY reads 1 right after a %0d-cycle reset", trial, width));
      end else if (!probe_error) begin
        fail($sformatf("trial %0d: write in the first cycle after the reset got OKAY", trial));
      end
    end

    // det_ready returns, and the reset is recorded
    wait_detector_ready(1'b1);
    if (ready_seen_at < trial_first_high + 14.0 * period_ns)
      fail($sformatf("trial %0d: DET_READY back %0.1f ns after the reset ended", trial, ready_seen_at - trial_first_high));
    clear_detector_reset_flag();

    // Old or new, and nothing lands later
    expect_register(ADDR_CTRL, 32'h0, $sformatf("trial %0d: CTRL after the reset", trial));
    if (kind == 0) begin
      expect_register(ADDR_SET, 32'h0, $sformatf("trial %0d: SET after the reset", trial));
      expect_register(ADDR_CAND_WEIGHT, 32'h0, $sformatf("trial %0d: CAND_WEIGHT after the reset", trial));
    end else begin
      read_register(target, value);
      if (kind == 2 && value !== old_value)
        fail($sformatf("trial %0d: entry reads %h after a read, expected %h", trial, value, old_value));
      if (kind == 1 && value !== old_value && value !== new_value)
        fail($sformatf("trial %0d: entry reads %h, neither old %h nor new %h", trial, value, old_value, new_value));
      if (kind == 1 && !main_error && value !== new_value)
        fail($sformatf("trial %0d: write got OKAY but the entry reads %h", trial, value));
      repeat (8) @(negedge fab_clk);
      read_register(target, again);
      if (again !== value)
        fail($sformatf("trial %0d: entry changed from %h to %h after the reset", trial, value, again));
      expect_register(ADDR_CAND_WEIGHT, 32'h0, $sformatf("trial %0d: CAND_WEIGHT after the reset", trial));
    end

    // The first-cycle neighbor word and pair were taken
    expect_register(ADDR_STATUS, pair_with_word ? 32'h0000_0106 : 32'h0,
                    $sformatf("trial %0d: STATUS after the first-cycle word and pair", trial));
    repeat (45) @(negedge det_clk);
  endtask

  task automatic run_detector_reset_test();
    int widths [5];
    int span;
    int trial;
    logic [31:0] value;

    widths = '{1, 2, 3, 7, 20};
    decoder_valid_percent = 100;
    read_register(ADDR_SET, value);
    span = int'((transfers[0].completed_at - transfers[0].accepted_at) / period_ns) + 6;
    $display("det_reset_ahb: a detector-domain access spans %0d det_clk cycles, offsets -1 to %0d", span - 6, span);
    trial = 0;
    trials_with_error = 0;
    trials_with_probe = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int w = 0; w < 5; w++)
        for (int offset = -1; offset <= span; offset++) begin
          arm_watchdog(20000.0);
          detector_reset_trial(kind, widths[w], offset, trial);
          trial++;
        end
    $display("det_reset_ahb: %0d trials, %0d ended with ERROR, %0d with an access in the first cycle after the reset",
             trial, trials_with_error, trials_with_probe);
  endtask

  // Fabric reset against transfers in flight
  bit fabric_released;
  int fabric_old_seen;
  int fabric_new_seen;
  int fabric_idle_waits;

  // An offset of -1 lets the edge that takes the address phase also sample the reset
  task automatic fabric_pulse_after_address(input int offset, input int width);
    @(address_taking);
    if (offset >= 0) begin
      @(posedge fab_clk);
      repeat (offset + 1) @(negedge fab_clk);
    end
    fab_rst_n = 1'b0;
    for (int k = 1; k <= width + 1; k++) begin
      @(negedge fab_clk);
      if (k == width) begin
        fab_rst_n = 1'b1;
        fabric_released = 1'b1;
      end
      #(SETTLE_NS);
      if (k >= 2 && ahb_hreadyout !== 1'b1)
        fail($sformatf("HREADYOUT is low %0d cycles into a %0d-cycle fabric reset", k, width));
    end
  endtask

  // A fabric reset of width edges with the bus idle. HREADYOUT is sampled high on every edge of
  // the reset, the IDLEs sampled on E0, the first edge with fab_rst_n high, and on E1 get a
  // zero-wait OKAY, and an access whose address phase is taken on E2 completes, with or without
  // waits. Kinds: 0 BRIDGE_STATUS read, 1 SET read, 2 CAND_WEIGHT write.
  task automatic fabric_reset_idle_trial(input int width, input int trial);
    logic [31:0] set_value;
    logic [31:0] value;
    int kind;

    kind = trial % 3;
    value = 32'($urandom_range(63));
    read_register(ADDR_SET, set_value);
    if (kind == 0)
      set_transfer(0, 1'b0, ADDR_BRIDGE_STATUS, '0);
    else if (kind == 1)
      set_transfer(0, 1'b0, ADDR_SET, '0);
    else
      set_transfer(0, 1'b1, ADDR_CAND_WEIGHT, value);

    // Outputs read after a falling edge are those that the next rising edge samples
    @(negedge fab_clk);
    drive_address(-1);
    ahb_hsel = trial % 2;
    fab_rst_n = 1'b0;
    for (int k = 1; k <= width; k++) begin
      #(SETTLE_NS);
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("fabric idle trial %0d: HREADYOUT is %b on edge %0d of a %0d-edge fabric reset", trial,
                       ahb_hreadyout, k, width));
      @(negedge fab_clk);
    end

    // IDLE with HSEL high on E0 and E1
    fab_rst_n = 1'b1;
    ahb_hsel = 1'b1;
    #(SETTLE_NS);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("fabric idle trial %0d: HREADYOUT is %b on E0 after a %0d-edge fabric reset", trial, ahb_hreadyout,
                     width));
    @(negedge fab_clk);
    #(SETTLE_NS);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("fabric idle trial %0d: the IDLE sampled on E0 after a %0d-edge reset gets HREADYOUT %b HRESP %b",
                     trial, width, ahb_hreadyout, ahb_hresp));

    // Address phase on E2 while the IDLE of E1 gets its answer
    fork
      ahb_run(1);
      begin
        @(negedge fab_clk);
        #(SETTLE_NS);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("fabric idle trial %0d: the IDLE sampled on E1 after a %0d-edge reset gets HREADYOUT %b HRESP %b",
                         trial, width, ahb_hreadyout, ahb_hresp));
      end
    join

    if (transfers[0].error)
      fail($sformatf("fabric idle trial %0d: access to %h right after the reset got ERROR", trial, transfers[0].address));
    else if (kind == 0 && transfers[0].read_data !== 32'h2)
      fail($sformatf("fabric idle trial %0d: BRIDGE_STATUS reads %h right after the reset", trial, transfers[0].read_data));
    else if (kind == 1 && transfers[0].read_data !== set_value)
      fail($sformatf("fabric idle trial %0d: SET reads %h right after the reset, expected %h", trial, transfers[0].read_data,
                     set_value));
    else if (kind == 2)
      expect_register(ADDR_CAND_WEIGHT, value,
                      $sformatf("fabric idle trial %0d: CAND_WEIGHT written right after the reset", trial));
    fabric_idle_waits += transfers[0].waits;
  endtask

  // Kinds: 0 SET write, 1 table write, 2 table read, 3 SET rewrite, 4 INFO read
  task automatic fabric_reset_trial(input int kind, input int width, input int offset, input int trial,
                                    input logic [31:0] keep_value);
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] again;
    bit first_is_status;
    bit first_error;
    logic [31:0] first_data;

    first_is_status = trial % 2 == 1;
    old_value = $urandom;
    new_value = $urandom;
    case (kind)
      0: begin
        target = ADDR_SET;
        old_value = 32'(trial % 4);
        new_value = 32'((trial + 1) % 4);
      end
      1, 2: target = table_address(256 + trial % 128);
      3: begin
        target = ADDR_SET;
        old_value = keep_value;
        new_value = keep_value;
      end
      default: begin
        target = ADDR_INFO;
        old_value = 32'h100 | 32'(num_taps);
        new_value = old_value;
      end
    endcase
    if (kind < 3)
      write_register(target, old_value);

    fabric_released = 1'b0;
    set_transfer(0, kind == 0 || kind == 1 || kind == 3, target, new_value);
    fork
      begin
        ahb_run(1);
        wait (fabric_released);
        if (first_is_status)
          set_transfer(0, 1'b0, ADDR_BRIDGE_STATUS, '0);
        else
          set_transfer(0, 1'b0, target, '0);
        ahb_run(1);
        first_error = transfers[0].error;
        first_data = transfers[0].read_data;
        if (first_is_status && transfers[0].waits > 2)
          fail($sformatf("fabric trial %0d: BRIDGE_STATUS held %0d cycles after the reset", trial, transfers[0].waits));
      end
      fabric_pulse_after_address(offset, width);
    join

    if (first_error) begin
      fail($sformatf("fabric trial %0d: first transfer after the reset got ERROR", trial));
      return;
    end
    if (first_is_status && first_data !== 32'h2)
      fail($sformatf("fabric trial %0d: BRIDGE_STATUS reads %h after the reset", trial, first_data));
    else if (!first_is_status && first_data !== old_value && first_data !== new_value)
      fail($sformatf("fabric trial %0d: reads %h, neither old %h nor new %h", trial, first_data, old_value, new_value));
    else if (!first_is_status && kind == 2 && first_data !== old_value)
      fail($sformatf("fabric trial %0d: entry reads %h after a read, expected %h", trial, first_data, old_value));

    read_register(target, value);
    if (kind < 2 && value === old_value)
      fabric_old_seen++;
    if (kind < 2 && value === new_value)
      fabric_new_seen++;
    if (!first_is_status && value !== first_data)
      fail($sformatf("fabric trial %0d: %h changed from %h to %h", trial, target, first_data, value));
    if (value !== old_value && value !== new_value)
      fail($sformatf("fabric trial %0d: reads %h, neither old %h nor new %h", trial, value, old_value, new_value));
    repeat (4) @(negedge fab_clk);
    read_register(target, again);
    if (again !== value)
      fail($sformatf("fabric trial %0d: %h changed from %h to %h after the reset", trial, target, value, again));
  endtask

  task automatic fabric_resets_during_stream(input int case_set);
    int trial;
    trial = 1000;
    repeat (40) @(negedge fab_clk);
    while (stream_playing) begin
      fabric_reset_trial(3 + trial % 2, 1 + trial % 3, trial % 10 - 1, trial, 32'(case_set));
      trial++;
    end
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after fabric resets");
    $display("fab_reset: %0d fabric resets during the stream", trial - 1000);
  endtask

  task automatic run_fabric_reset_test();
    int trial;
    fabric_idle_waits = 0;
    for (int width = 3; width <= 10; width++) begin
      arm_watchdog(20000.0);
      fabric_reset_idle_trial(width, width - 3);
    end
    $display("fab_reset: 8 idle fabric resets of 3 to 10 edges, the first access after them waited %0d cycles in all",
             fabric_idle_waits);

    trial = 0;
    fabric_old_seen = 0;
    fabric_new_seen = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int width = 1; width <= 3; width++)
        for (int offset = -1; offset <= 10; offset++) begin
          arm_watchdog(20000.0);
          fabric_reset_trial(kind, width, offset, trial, '0);
          trial++;
        end
    expect_register(ADDR_BRIDGE_STATUS, 32'h2, "BRIDGE_STATUS after fabric resets");
    $display("fab_reset: %0d trials without traffic, interrupted writes left the old value %0d times and the new %0d times",
             trial, fabric_old_seen, fabric_new_seen);
  endtask

  // Host writes racing LMS updates of one entry
  function automatic logic [31:0] table_entry(input int tap, input int mean, input int variance, input logic [31:0] reserved);
    logic [31:0] entry;
    entry = '0;
    entry[5:0] = 6'(tap);
    entry[6 * num_taps +: 8] = 8'(mean);
    entry[6 * num_taps + 8 +: 5] = 5'(variance);
    return entry | (reserved & (32'hFFFF_FFFF << (6 * num_taps + 13)));
  endfunction

  // With samples of -16 and kappa 0 both forms give a zero residual at variance class 0,
  // so LMS updates leave the entry as the host wrote it.
  function automatic logic [31:0] race_value(input int step);
    logic [31:0] reserved;
    reserved = 32'h9E37_79B9 * 32'(step + 1);
    if (step % 2 == 0)
      return table_entry(16, -8, 0, reserved);
    return table_entry(0, -16, 0, reserved);
  endfunction

  int pairs_left;

  task automatic play_constant(input logic [7:0] sample, input int pairs);
    pairs_left = pairs;
    for (int j = 0; j < pairs + 2; j++) begin
      @(negedge det_clk);
      det_rst_n = 1'b1;
      neighbor_valid = j < pairs;
      neighbor_bits = 4'h0;
      sample_valid = j >= 2;
      sample_data = {sample, sample};
      if (j >= 2)
        pairs_left--;
    end
    @(negedge det_clk);
    drive_idle_stream();
  endtask

  task automatic collect_constant(input logic [7:0] sample, input int pairs);
    collecting = 1'b1;
    collected_pairs = 0;
    collected_zero_pairs = 0;
    collected_one_pairs = 0;
    play_constant(sample, pairs);
    repeat (60) @(negedge det_clk);
    collecting = 1'b0;
    if (collected_pairs != pairs)
      fail($sformatf("race: %0d decisions for %0d pairs", collected_pairs, pairs));
  endtask

  task automatic run_race_test();
    logic [31:0] last_value;
    logic [31:0] value;
    int step;

    case_name = "race";
    detector_reset(20);

    // Conditions 1, 2 and 4 cost 72 each on samples of -16, so a single 1 in the decisions costs
    // 216. Every write of entry 0 meets a detection read of its row, and a read that returns
    // anything but the written or the old value almost always costs more than that.
    for (int condition = 0; condition < 8; condition++) begin
      if (condition == 0)
        value = table_entry(0, -16, 0, 32'h0);
      else if (condition == 7)
        value = table_entry(0, -9, 0, 32'h0);
      else if (condition == 1 || condition == 2 || condition == 4)
        value = table_entry(0, -13, 0, 32'h0);
      else
        value = table_entry(0, 127, 0, 32'h0);
      set_transfer(condition, 1'b1, table_address(condition), value);
    end
    ahb_run(8);
    write_register(ADDR_CTRL, 32'h1);

    // LMS reaches the entry: a zero residual walks the variance class down to 0
    write_register(table_address(0), table_entry(0, -16, 20, 32'h0));
    collect_constant(8'hF0, CHECK_PAIRS);
    expect_register(table_address(0), table_entry(0, -16, 0, 32'h0), "race: entry after LMS with a zero residual");
    last_value = table_entry(0, -16, 0, 32'h0);

    // Four stream phases against the fab_clk edges
    step = 0;
    for (int phase = 0; phase < 4; phase++) begin
      arm_watchdog(50000.0);
      repeat (phase + 3) @(negedge det_clk);
      collecting = 1'b1;
      collected_pairs = 0;
      collected_zero_pairs = 0;
      pairs_left = RACE_PAIRS;
      fork
        play_constant(8'hF0, RACE_PAIRS);
        begin
          repeat (80) @(negedge det_clk);
          while (pairs_left > 60) begin
            value = race_value(step);
            set_transfer(0, 1'b1, table_address(0), value);
            set_transfer(1, 1'b0, table_address(0), '0);
            ahb_run(2);
            if (transfers[0].error || transfers[1].error)
              fail($sformatf("race step %0d: ERROR", step));
            if (transfers[1].read_data !== value)
              fail($sformatf("race step %0d: read %h right after writing %h", step, transfers[1].read_data, value));
            last_value = value;
            step++;
            repeat (step % 4) @(negedge fab_clk);
          end
        end
      join
      repeat (100) @(negedge det_clk);
      collecting = 1'b0;
      expect_register(table_address(0), last_value, $sformatf("race phase %0d: entry after the stream", phase));
      if (collected_pairs != RACE_PAIRS || collected_zero_pairs != RACE_PAIRS)
        fail($sformatf("race phase %0d: %0d of %0d decisions, %0d zero pairs", phase, collected_pairs, RACE_PAIRS,
                       collected_zero_pairs));
    end
    $display("race: %0d host writes during LMS updates", step);
    if (step < 16)
      fail($sformatf("race: only %0d host writes landed during the streams", step));

    // Slot copies through detection. Samples of 0 give the tap form 512 a sample, the plain form 1023,
    // and condition 7 648, so the all-zero path wins only if both slots read the tap form.
    // The plain form then has to turn the decisions to ones, or the check proves nothing.
    write_register(ADDR_CTRL, 32'h0);

    // Last host value in the tap form
    if (step % 2 == 0) begin
      value = race_value(step);
      write_register(table_address(0), value);
    end
    detector_reset(20);
    collect_constant(8'h00, CHECK_PAIRS);
    if (collected_zero_pairs != CHECK_PAIRS)
      fail($sformatf("race: %0d of %0d zero pairs with the host value in both slot copies", collected_zero_pairs, CHECK_PAIRS));

    write_register(table_address(0), table_entry(0, -16, 0, 32'h0));
    detector_reset(20);
    collect_constant(8'h00, CHECK_PAIRS);
    if (collected_one_pairs < CHECK_PAIRS / 2)
      fail($sformatf("race: detection check is blind, %0d one pairs with the other entry", collected_one_pairs));

    check_residual_clamp(8'h7F, -128, 1'b1);
    check_residual_clamp(8'h80, 127, 1'b1);
    check_residual_clamp(8'h7F, 127, 1'b0);
  endtask

  // Taps of -32 on a constant full-scale sample put the residual near 510 for every NUM_TAPS.
  // Clamped to 255 it costs 1023, but wrapped in 9 bits it would cost 43 to 571. Condition 7
  // costs 803, so the ones path wins only through the clamp. Without taps the entry fits the
  // sample and the zeros path has to win.
  task automatic check_residual_clamp(input logic [7:0] sample, input int mean, input bit far);
    logic [31:0] entry;
    int far_mean;
    far_mean = $signed(sample) > 0 ? -29 : 28;
    entry = table_entry(0, far ? mean : $signed(sample), 31, 32'h0);
    for (int tap = 0; tap < num_taps && far; tap++)
      entry[6 * tap +: 6] = 6'h20;
    set_transfer(0, 1'b1, table_address(0), entry);
    set_transfer(7, 1'b1, table_address(7), table_entry(0, far_mean, 31, 32'h0));
    for (int condition = 1; condition < 7; condition++)
      set_transfer(condition, 1'b1, table_address(condition), table_entry(0, $signed(sample) > 0 ? -128 : 127, 0, 32'h0));
    ahb_run(8);
    detector_reset(20);
    collect_constant(sample, CHECK_PAIRS);
    if (far && collected_one_pairs < CHECK_PAIRS / 2)
      fail($sformatf("residual clamp: %0d one pairs for sample %h, the residual is not held at 255", collected_one_pairs, sample));
    if (!far && collected_zero_pairs < CHECK_PAIRS / 2)
      fail($sformatf("residual clamp: %0d zero pairs for sample %h with a fitting entry", collected_zero_pairs, sample));
  endtask

  // Main sequence
  initial begin
    string cases [$];
    errors = 0;
    num_taps = 0;
    det_edges = 0;
    last_low_edge = -1000;
    earlier_low_edge = -1000;
    monitors_on = 1'b0;
    decoder_valid_percent = 75;
    decoder_latency_max = 0;
    collecting = 1'b0;
    collected_pairs = 0;
    collected_zero_pairs = 0;
    collected_one_pairs = 0;
    stream_playing = 1'b0;
    pairs_left = 0;
    trial_reset_done = 1'b0;
    fabric_released = 1'b0;
    ready_seen_at = 0.0;
    for (int i = 0; i < HISTORY; i++) begin
      pair_history[i] = 1'b0;
      decoder_valid_history[i] = 1'b0;
      decoder_data_history[i] = '0;
    end

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("fab_offset_ps=%d", fab_offset_ps))
      fab_offset_ps = 1370;
    fab_offset_ns = fab_offset_ps / 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    arm_watchdog(100000.0);

    fork
      forever #(period_ns / 2.0) det_clk = ~det_clk;
      begin
        #(fab_offset_ns);
        forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
      end
      forever begin
        #(1000.0);
        if ($realtime > deadline) begin
          $display("BENCH FAIL watchdog: %s made no progress by %0.1f ns", test_name, deadline);
          $finish;
        end
      end
    join_none

    power_on_reset();
    $display("%s: NUM_TAPS %0d, det_clk %0.3f ns, fab_clk offset %0.3f ns", test_name, num_taps, period_ns, fab_offset_ns);

    case (test_name)
      "workload": cases = '{test_name};
      "merge": cases = '{"merge", "ties"};
      "gaps": cases = '{"gaps_a", "gaps_b", "random_table", "gap_order", "long_gap"};
      "gaps_lms": cases = '{"gaps_lms", "noisy_lms"};
      "lms_forward": cases = '{"lms_forward", "collision"};
      "det_reset": cases = '{"det_reset", "det_reset_short"};
      "fifo": cases = '{"fifo_underflow", "fifo_overflow", "fifo_flush", "align_recovery"};
      "case": cases = '{case_name};
      "ahb": run_ahb_test();
      "det_reset_ahb": run_detector_reset_test();
      "race": run_race_test();
      "fab_reset": begin
        run_fabric_reset_test();
        cases = '{"gaps_a"};
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (cases[i])
      run_case(cases[i], cases[i] == "gaps_a" || cases[i] == "gaps_b", test_name == "fab_reset");
    if (test_name == "workload")
      report_workload();

    repeat (50) @(negedge det_clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
