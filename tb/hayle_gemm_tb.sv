// ============================================================================
// hayle_gemm_tb.sv
// Self-checking testbench of the Hayle-GEMM top level
// ============================================================================
module hayle_gemm_tb;

  import hayle_model::*;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam bit [11:0] REG_BIST_RESULT   = 12'h014;
  localparam bit [11:0] REG_GROUPS        = 12'h020;
  localparam bit [11:0] REG_STRIPS        = 12'h024;
  localparam bit [11:0] REG_CODE_BITS     = 12'h028;
  localparam bit [11:0] REG_OUTLIER_COUNT = 12'h02C;
  localparam bit [11:0] REG_OUTLIER_INDEX = 12'h040;

  localparam bit [31:0] ID_VALUE          = 32'h4847_0001;

  localparam bit [31:0] CTRL_START        = 32'h1;
  localparam bit [31:0] CTRL_BIST_START   = 32'h2;

  localparam bit [31:0] STATUS_BUSY          = 32'h0001;
  localparam bit [31:0] STATUS_BIST_BUSY     = 32'h0002;
  localparam bit [31:0] STATUS_CORE_RESET    = 32'h0004;
  localparam bit [31:0] STATUS_CAPTURE       = 32'h0008;
  localparam bit [31:0] STATUS_LAYER_DONE    = 32'h0100;
  localparam bit [31:0] STATUS_LAYER_ABORTED = 32'h0200;
  localparam bit [31:0] STATUS_ORDER_ERROR   = 32'h0400;
  localparam bit [31:0] STATUS_FRAME_ERROR   = 32'h0800;
  localparam bit [31:0] STATUS_BIST_DONE     = 32'h1000;
  localparam bit [31:0] STATUS_BIST_FAIL     = 32'h2000;
  localparam bit [31:0] STATUS_LAYER_BITS    = 32'h0F00;
  localparam bit [31:0] STATUS_BIST_BITS     = 32'h3000;
  localparam bit [31:0] STATUS_STATE_BITS    = 32'h000F;

  localparam bit [31:0] IRQ_LAYER_END     = 32'h1;
  localparam bit [31:0] IRQ_BIST_END      = 32'h2;

  localparam bit [1:0]  TRANS_IDLE        = 2'b00;
  localparam bit [1:0]  TRANS_BUSY        = 2'b01;
  localparam bit [1:0]  TRANS_NONSEQ      = 2'b10;
  localparam bit [1:0]  TRANS_SEQ         = 2'b11;

  localparam int        RESULT_NONE       = 0;
  localparam int        RESULT_NORMAL     = 1;
  localparam int        RESULT_ABORT      = 2;
  localparam int        RESULT_CLOSED     = 3;

  localparam real       RESET_MIN_NS      = 20.0;
  localparam real       SLOW_CORE_NS      = 10.0;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    int        waits;
  } ahb_request;

  typedef struct {
    bit [31:0] data;
    bit        error;
    int        waits;
    longint    cycle;
  } ahb_response;

  typedef struct {
    int           code_gap_percent;
    int           code_gap_max;
    int           param_gap_percent;
    int           param_gap_max;
    byte unsigned boundary_mask;
    int           boundary_percent;
    int           boundary_max;
    int           ready_low_percent;
    int           ready_low_max;
    int           ready_boundary_percent;
    int           ready_boundary_max;
    int           idle_group;
    int           idle_cycles;
  } flow_policy;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         fabric_clk     = 1'b0;
  logic         fabric_rst_n   = 1'b0;

  logic         s_code_tvalid  = 1'b0;
  logic         s_code_tready;
  logic [255:0] s_code_tdata   = '0;
  logic         s_code_tlast   = 1'b0;

  logic         s_param_tvalid = 1'b0;
  logic         s_param_tready;
  logic [127:0] s_param_tdata  = '0;
  logic [1:0]   s_param_tuser  = '0;
  logic         s_param_tlast  = 1'b0;

  logic         m_res_tvalid;
  logic         m_res_tready   = 1'b0;
  logic [127:0] m_res_tdata;
  logic         m_res_tlast;

  logic         hsel           = 1'b0;
  logic [11:0]  haddr          = '0;
  logic [1:0]   htrans         = TRANS_IDLE;
  logic         hwrite         = 1'b0;
  logic [2:0]   hsize          = 3'd2;
  logic [2:0]   hburst         = '0;
  logic [3:0]   hprot          = '0;
  logic         hmastlock      = 1'b0;
  logic [31:0]  hwdata         = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         test_mode      = 1'b0;
  logic [115:0] scan_out;

  hayle_gemm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .s_code_tvalid  (s_code_tvalid),
    .s_code_tready  (s_code_tready),
    .s_code_tdata   (s_code_tdata),
    .s_code_tlast   (s_code_tlast),
    .s_param_tvalid (s_param_tvalid),
    .s_param_tready (s_param_tready),
    .s_param_tdata  (s_param_tdata),
    .s_param_tuser  (s_param_tuser),
    .s_param_tlast  (s_param_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (116'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name        = "";
  int          seed             = 1;
  real         core_period_ns   = 0.9375;
  real         core_period_next = 0.9375;
  real         core_epoch_ns    = 0.0;
  real         fabric_period_ns = 2.5;
  real         fabric_phase_ns  = 0.37;
  int          error_count      = 0;
  longint      core_cycle       = 0;
  longint      fabric_cycle     = 0;

  // ---- stream sources
  hayle_layer  active_layer;
  flow_policy  flow;
  bit          code_active      = 1'b0;
  int          code_index       = 0;
  int          code_gap         = 0;
  int          code_gap_index   = -1;
  bit          code_hold        = 1'b0;
  bit          code_skip        = 1'b0;
  bit          code_ended       = 1'b0;
  longint      code_accept_cycle [$];
  real         code_first_ns    = 0.0;
  real         code_last_ns     = 0.0;
  bit          param_active     = 1'b0;
  int          param_index      = 0;
  int          param_gap        = 0;
  int          param_gap_index  = -1;
  bit          param_hold       = 1'b0;
  bit          param_skip       = 1'b0;
  bit          param_ended      = 1'b0;

  // ---- result sink
  int          result_mode      = RESULT_NONE;
  longint      result_accept_cycle [$];
  int          result_next      = 0;
  int          result_accepted  = 0;
  int          ready_hold       = 0;
  bit          ready_force_low  = 1'b0;
  bit          result_zero_end  = 1'b0;

  // ---- checks
  // The reset counts start three edges back, so that the checks during the
  // power-on reset wait for three more edges. A netlist starts from a random
  // state, and its synchronizers take their first edge to clear.
  bit          expect_idle      = 1'b0;
  int          core_low_edges   = -3;
  int          core_high_edges  = 1000;
  int          fabric_low_edges = -3;
  int          fabric_high_edges = 1000;
  longint      fabric_rise_cycle = 0;
  int          irq_rises        = 0;
  bit          irq_last         = 1'b0;
  bit [31:0]   bist_status      = '0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns (core cycle %0d, fabric cycle %0d): %s", $realtime, core_cycle, fabric_cycle, text);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0) $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed from absolute time, so the 937.5 ps period holds on
  // average although each half period is rounded to the picosecond. A new
  // period set in core_period_next starts at the next falling edge.
  initial begin : core_clock
    longint half_cycles;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9375;
    core_period_next = core_period_ns;
    half_cycles = 0;
    forever begin
      half_cycles++;
      #(core_epoch_ns + half_cycles * core_period_ns / 2.0 - $realtime);
      if (!core_clk) core_cycle++;
      core_clk = ~core_clk;
      if (!core_clk && core_period_next != core_period_ns) begin
        core_epoch_ns  = $realtime;
        core_period_ns = core_period_next;
        half_cycles    = 0;
      end
    end
  end

  initial begin : fabric_clock
    longint half_cycles;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns)) fabric_period_ns = 2.5;
    half_cycles = 0;
    #(fabric_phase_ns);
    forever begin
      if (!fabric_clk) fabric_cycle++;
      fabric_clk = ~fabric_clk;
      half_cycles++;
      #(fabric_phase_ns + half_cycles * fabric_period_ns / 2.0 - $realtime);
    end
  end

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 200.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
    finish_run();
  end

  // ==========================================================================
  // Code stream source
  // ==========================================================================

  function automatic int choose_gap(byte unsigned mark, int percent, int maximum);
    if ((mark & flow.boundary_mask) != 0 && flow.boundary_percent > 0 && random_range(99, 0) < flow.boundary_percent) begin
      return random_range(flow.boundary_max, 1);
    end
    if (percent > 0 && random_range(99, 0) < percent) return random_range(maximum, 1);
    return 0;
  endfunction

  always @(posedge core_clk) begin : code_source
    if (s_code_tvalid && s_code_tready && core_rst_n && code_active) begin
      if (code_accept_cycle.size() == 0) code_first_ns = $realtime;
      code_last_ns = $realtime;
      code_accept_cycle.push_back(core_cycle);
      if (s_code_tlast && code_index == active_layer.code_beat.size() - 1) code_ended = 1'b1;
      code_index++;
    end
    if (!core_rst_n) begin
      s_code_tvalid <= 1'b0;
    end else if (s_code_tvalid && !s_code_tready) begin
      // the beat stays until it is accepted
    end else if (code_active && code_index < active_layer.code_beat.size()) begin
      if (code_skip) code_index = active_layer.code_beat.size() - 1;
      if (code_index != code_gap_index) begin
        code_gap_index = code_index;
        code_gap = choose_gap(active_layer.code_mark[code_index], flow.code_gap_percent, flow.code_gap_max);
        // The first two blocks fill empty banks, so only the blocks that
        // wait for a bank read are given idle cycles.
        if (flow.idle_cycles > 0 && code_index % active_layer.words_per_group() == 0 &&
            code_index / active_layer.words_per_group() >= 8 &&
            (code_index / active_layer.words_per_group()) % 4 == flow.idle_group) begin
          code_gap = flow.idle_cycles;
        end
      end
      if (code_gap > 0 || code_hold) begin
        if (code_gap > 0) code_gap--;
        s_code_tvalid <= 1'b0;
      end else begin
        s_code_tvalid <= 1'b1;
        {s_code_tlast, s_code_tdata} <= active_layer.code_beat[code_index];
      end
    end else begin
      s_code_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Parameter stream source
  // ==========================================================================

  always @(posedge core_clk) begin : param_source
    if (s_param_tvalid && s_param_tready && core_rst_n && param_active) begin
      if (s_param_tlast && param_index == active_layer.param_beat.size() - 1) param_ended = 1'b1;
      param_index++;
    end
    if (!core_rst_n) begin
      s_param_tvalid <= 1'b0;
    end else if (s_param_tvalid && !s_param_tready) begin
      // the beat stays until it is accepted
    end else if (param_active && param_index < active_layer.param_beat.size()) begin
      if (param_skip) param_index = active_layer.param_beat.size() - 1;
      if (param_index != param_gap_index) begin
        param_gap_index = param_index;
        param_gap = choose_gap(active_layer.param_mark[param_index], flow.param_gap_percent, flow.param_gap_max);
      end
      if (param_gap > 0 || param_hold) begin
        if (param_gap > 0) param_gap--;
        s_param_tvalid <= 1'b0;
      end else begin
        s_param_tvalid <= 1'b1;
        {s_param_tlast, s_param_tuser, s_param_tdata} <= active_layer.param_beat[param_index];
      end
    end else begin
      s_param_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================

  function automatic string beat_text(bit [128:0] beat);
    return $sformatf("last %0d rows %0d / %0d", beat[128], $signed(beat[63:0]), $signed(beat[127:64]));
  endfunction

  function automatic void check_result(bit [128:0] beat);
    bit [128:0] expected;
    bit         beat_matches;
    result_accepted++;
    beat_matches = 1'b0;
    if (result_mode == RESULT_NORMAL || result_mode == RESULT_ABORT) begin
      if (result_next < active_layer.result_beat.size()) begin
        expected = active_layer.result_beat[result_next];
        beat_matches = beat == expected;
      end
    end
    case (result_mode)
      RESULT_NONE: begin
        fail($sformatf("result beat with no layer running: %s", beat_text(beat)));
      end
      RESULT_NORMAL: begin
        if (!beat_matches) begin
          fail($sformatf("result beat %0d (rows %0d and %0d) of %s: got %s, expected %s", result_next, 2 * result_next,
                         2 * result_next + 1, active_layer.describe(), beat_text(beat), beat_text(expected)));
        end
        result_next++;
        if (beat[128] || result_next >= active_layer.result_beat.size()) result_mode = RESULT_CLOSED;
      end
      RESULT_ABORT: begin
        if (beat_matches) begin
          result_next++;
          if (beat[128]) result_mode = RESULT_CLOSED;
        end else if (beat[127:0] == '0 && beat[128] && result_next > 0) begin
          result_zero_end = 1'b1;
          result_mode = RESULT_CLOSED;
        end else if (result_next == 0 && beat[127:0] == '0 && beat[128]) begin
          fail("aborted layer sent a closing beat for a result packet that had not started");
          result_mode = RESULT_CLOSED;
        end else begin
          fail($sformatf("result beat %0d of an aborted layer: got %s, expected %s or a zero closing beat", result_next,
                         beat_text(beat), beat_text(expected)));
          result_next++;
        end
      end
      default: begin
        fail($sformatf("result beat after the packet ended: %s", beat_text(beat)));
      end
    endcase
  endfunction

  always @(posedge core_clk) begin : result_sink
    if (m_res_tvalid && m_res_tready && core_rst_n) begin
      result_accept_cycle.push_back(core_cycle);
      check_result({m_res_tlast, m_res_tdata});
      if (result_accepted % 16 == 0 && flow.ready_boundary_percent > 0 &&
          random_range(99, 0) < flow.ready_boundary_percent) begin
        ready_hold = random_range(flow.ready_boundary_max, 1);
      end
    end
    if (!core_rst_n || ready_force_low) begin
      m_res_tready <= 1'b0;
    end else if (ready_hold > 0) begin
      ready_hold--;
      m_res_tready <= 1'b0;
    end else if (flow.ready_low_percent > 0 && random_range(99, 0) < flow.ready_low_percent) begin
      ready_hold = random_range(flow.ready_low_max, 1) - 1;
      m_res_tready <= 1'b0;
    end else begin
      m_res_tready <= 1'b1;
    end
  end

  // ==========================================================================
  // Core-side checks
  // ==========================================================================

  bit         previous_code_valid   = 1'b0;
  bit         previous_code_ready   = 1'b0;
  bit [256:0] previous_code_beat    = '0;
  bit         previous_param_valid  = 1'b0;
  bit         previous_param_ready  = 1'b0;
  bit [130:0] previous_param_beat   = '0;
  bit         previous_result_valid = 1'b0;
  bit         previous_result_ready = 1'b0;
  bit [128:0] previous_result_beat  = '0;

  always @(posedge core_clk) begin : core_checks
    bit gated;

    // ---- reset window
    // The ports enter reset at the second edge after the pin falls and
    // leave it at the fourth or fifth edge after the pin rises.
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
    gated = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 4 && core_low_edges >= 3);
    if (core_rst_n && core_high_edges > 4) core_low_edges = 0;

    if (gated && (s_code_tready !== 1'b0 || s_param_tready !== 1'b0 || m_res_tvalid !== 1'b0)) begin
      fail($sformatf("stream port active in core reset: s_code_tready %b s_param_tready %b m_res_tvalid %b",
                     s_code_tready, s_param_tready, m_res_tvalid));
    end

    // ---- no layer
    if (expect_idle && core_rst_n && (s_code_tready || s_param_tready || m_res_tvalid)) begin
      fail($sformatf("stream port active with no layer running: s_code_tready %b s_param_tready %b m_res_tvalid %b",
                     s_code_tready, s_param_tready, m_res_tvalid));
    end

    // ---- valid beats hold until accepted
    if (core_rst_n) begin
      if (previous_code_valid && !previous_code_ready && (!s_code_tvalid || {s_code_tlast, s_code_tdata} != previous_code_beat)) begin
        fail("code stream beat changed before it was accepted");
      end
      if (previous_param_valid && !previous_param_ready &&
          (!s_param_tvalid || {s_param_tlast, s_param_tuser, s_param_tdata} != previous_param_beat)) begin
        fail("parameter stream beat changed before it was accepted");
      end
      if (previous_result_valid && !previous_result_ready &&
          (!m_res_tvalid || {m_res_tlast, m_res_tdata} != previous_result_beat)) begin
        fail($sformatf("result beat changed before it was accepted: was %s, now valid %b %s", beat_text(previous_result_beat),
                       m_res_tvalid, beat_text({m_res_tlast, m_res_tdata})));
      end
    end
    previous_code_valid   = core_rst_n && s_code_tvalid;
    previous_code_ready   = s_code_tready;
    previous_code_beat    = {s_code_tlast, s_code_tdata};
    previous_param_valid  = core_rst_n && s_param_tvalid;
    previous_param_ready  = s_param_tready;
    previous_param_beat   = {s_param_tlast, s_param_tuser, s_param_tdata};
    previous_result_valid = core_rst_n && !gated && m_res_tvalid;
    previous_result_ready = m_res_tready;
    previous_result_beat  = {m_res_tlast, m_res_tdata};
  end

  // ==========================================================================
  // AHB-Lite master and a second slave
  // ==========================================================================

  ahb_request  ahb_requests [$];
  ahb_response ahb_responses [$];
  bit          bus_address_valid  = 1'b0;
  ahb_request  bus_address_request;
  bit          bus_data_valid     = 1'b0;
  ahb_request  bus_data_request;
  bit          bus_data_in_reset  = 1'b0;
  int          bus_waits          = 0;
  int          bus_okay_waits     = 0;
  bit          bus_error_first    = 1'b0;
  logic        data_phase_dut     = 1'b0;
  logic        data_phase_other   = 1'b0;
  logic        other_ready        = 1'b1;
  int          other_waits        = 0;

  // The data-phase slave drives hready, so the block sees another slave's
  // wait states and its own hreadyout only in its own data phases.
  assign hready = data_phase_other ? other_ready : (data_phase_dut ? hreadyout : 1'b1);

  function automatic bit ctrl_write(ahb_request request);
    return request.select && request.write && request.trans[1] && request.address == REG_CTRL && request.size == 3'd2;
  endfunction

  function automatic bit ctrl_address_write(ahb_request request);
    return request.select && request.write && request.trans[1] && request.address[11:2] == REG_CTRL[11:2];
  endfunction

  function automatic bit fabric_in_reset();
    return !fabric_rst_n || fabric_high_edges <= 6;
  endfunction

  always @(posedge fabric_clk) begin : ahb_master
    ahb_response response;
    if (hready) begin
      if (bus_data_valid) begin
        response.data  = bus_data_request.select ? hrdata : 32'h0BAD_0BAD;
        response.error = bus_data_request.select ? hresp : 1'b0;
        response.waits = bus_waits;
        response.cycle = fabric_cycle;
        if (bus_data_request.select) begin
          if (hresp && !bus_error_first) fail("ERROR response without its first cycle with hreadyout low");
          if (!hresp && bus_error_first) fail("ERROR response did not complete with hresp high");
          if (bus_data_request.trans[1] == 1'b0 && (hresp || bus_waits != 0)) begin
            fail("IDLE or BUSY transfer did not get a zero-wait OKAY response");
          end
          // A well-formed CTRL write takes exactly one wait state ahead of its
          // response. Every other transfer answers at once.
          if (!bus_data_in_reset) begin
            if (ctrl_write(bus_data_request) && bus_okay_waits != 1) begin
              fail($sformatf("CTRL write answered after %0d wait states, expected one", bus_okay_waits));
            end
            if (!ctrl_write(bus_data_request) && bus_okay_waits != 0 && !ctrl_address_write(bus_data_request)) begin
              fail($sformatf("%s response after %0d wait states to 0x%03h", hresp ? "ERROR" : "OKAY", bus_okay_waits,
                             bus_data_request.address));
            end
          end
          if (bus_data_in_reset && fabric_high_edges > 9) begin
            fail($sformatf("transfer captured in reset held %0d cycles, beyond the fifth edge after reset", bus_waits));
          end
        end
        ahb_responses.push_back(response);
      end
      bus_data_valid    = bus_address_valid;
      bus_data_request  = bus_address_request;
      bus_data_in_reset = fabric_in_reset();
      bus_waits         = 0;
      bus_okay_waits    = 0;
      bus_error_first   = 1'b0;
      data_phase_dut   <= bus_address_valid && bus_address_request.select;
      data_phase_other <= bus_address_valid && !bus_address_request.select;
      if (bus_address_valid && !bus_address_request.select) begin
        other_waits = bus_address_request.waits;
        other_ready <= bus_address_request.waits == 0;
      end
      if (bus_address_valid && bus_address_request.write) hwdata <= bus_address_request.data;
      else hwdata <= random_next();

      if (ahb_requests.size() != 0) begin
        bus_address_request = ahb_requests.pop_front();
        bus_address_valid   = 1'b1;
        hsel      <= bus_address_request.select;
        haddr     <= bus_address_request.address;
        htrans    <= bus_address_request.trans;
        hwrite    <= bus_address_request.write;
        hsize     <= bus_address_request.size;
        hburst    <= 3'(random_next());
        hprot     <= 4'(random_next());
        hmastlock <= 1'(random_next());
      end else begin
        bus_address_valid = 1'b0;
        hsel      <= 1'b0;
        htrans    <= TRANS_IDLE;
        haddr     <= 12'(random_next());
        hwrite    <= 1'(random_next());
        hsize     <= 3'(random_next());
      end
    end else begin
      bus_waits++;
      if (bus_data_valid && bus_data_request.select && hresp) begin
        if (bus_error_first) fail("ERROR response with more than one cycle of hreadyout low");
        bus_error_first = 1'b1;
      end else if (bus_data_valid && bus_data_request.select) begin
        if (bus_error_first) fail("ERROR response with hresp low in its second cycle");
        bus_okay_waits++;
      end
      if (data_phase_other && other_waits > 0) begin
        other_waits--;
        other_ready <= other_waits == 0;
      end
    end
  end

  // ==========================================================================
  // Fabric-side checks
  // ==========================================================================

  always @(posedge fabric_clk) begin : fabric_checks
    bit in_reset;
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else if (fabric_high_edges < 1000) begin
      fabric_high_edges++;
    end
    in_reset = (!fabric_rst_n && fabric_low_edges >= 3) || (fabric_rst_n && fabric_high_edges <= 4 && fabric_low_edges >= 3);
    if (fabric_rst_n && fabric_high_edges > 4) fabric_low_edges = 0;

    if (in_reset && !(data_phase_dut && bus_data_in_reset) && hreadyout !== 1'b1) begin
      fail("hreadyout low during a fabric reset with no transfer held");
    end
    if (in_reset && irq !== 1'b0) fail("irq high during a fabric reset");

    if (irq && !irq_last) begin
      irq_rises++;
    end
    irq_last = irq;
  end

  // ---- two-cycle ERROR at the ports
  // The monitor starts after the power-on reset, because the response
  // registers run through a reset and start from a random state.
  bit response_watch = 1'b0;
  bit error_started  = 1'b0;

  always @(posedge fabric_clk) begin : response_monitor
    if (response_watch) begin
      if (error_started && !(hreadyout === 1'b1 && hresp === 1'b1)) begin
        fail($sformatf("ERROR response cut after its first cycle: hreadyout %b hresp %b in the second", hreadyout, hresp));
      end
      if (!error_started && hreadyout === 1'b1 && hresp === 1'b1) begin
        fail("one-cycle ERROR response: hreadyout and hresp high with no first cycle");
      end
    end
    error_started = hreadyout === 1'b0 && hresp === 1'b1;
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  function automatic ahb_request make_request(bit write, bit [11:0] address, bit [31:0] data);
    ahb_request request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.size    = 3'd2;
    request.trans   = TRANS_NONSEQ;
    request.select  = 1'b1;
    request.waits   = 0;
    return request;
  endfunction

  function automatic ahb_request other_request(int waits);
    ahb_request request;
    request = make_request(1'b0, 12'h000, 32'h0);
    request.select = 1'b0;
    request.waits  = waits;
    return request;
  endfunction

  task automatic ahb_issue(ahb_request request);
    ahb_requests.push_back(request);
  endtask

  task automatic ahb_collect(output ahb_response response);
    while (ahb_responses.size() == 0) @(posedge fabric_clk);
    response = ahb_responses.pop_front();
  endtask

  task automatic ahb_transfer(ahb_request request, output ahb_response response);
    @(negedge fabric_clk);
    ahb_issue(request);
    ahb_collect(response);
  endtask

  task automatic do_reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    ahb_response response;
    ahb_transfer(make_request(1'b1, address, data), response);
    if (response.error != expect_error) begin
      fail($sformatf("write 0x%03h = 0x%08h got %s, expected %s", address, data, response.error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic do_reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    ahb_response response;
    ahb_transfer(make_request(1'b0, address, 32'h0), response);
    data = response.data;
    if (response.error != expect_error) begin
      fail($sformatf("read 0x%03h got %s, expected %s", address, response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic do_reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    bit [31:0] data;
    do_reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h %s", address, data, expected, mask, what));
    end
  endtask

  task automatic do_configure(hayle_layer layer);
    ahb_response response;
    @(negedge fabric_clk);
    ahb_issue(make_request(1'b1, REG_GROUPS, layer.groups));
    ahb_issue(make_request(1'b1, REG_STRIPS, layer.strips));
    ahb_issue(make_request(1'b1, REG_CODE_BITS, layer.code_bits));
    ahb_issue(make_request(1'b1, REG_OUTLIER_COUNT, layer.outlier_count));
    for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
      ahb_issue(make_request(1'b1, REG_OUTLIER_INDEX + 12'(4 * slot), layer.outlier_index[slot]));
    end
    for (int i = 0; i < 4 + OUTLIER_SLOTS; i++) begin
      ahb_collect(response);
      if (response.error) fail($sformatf("configuration write %0d got ERROR", i));
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Layer tasks
  // ==========================================================================

  function automatic flow_policy full_rate();
    flow_policy policy;
    policy.code_gap_percent       = 0;
    policy.code_gap_max           = 1;
    policy.param_gap_percent      = 0;
    policy.param_gap_max          = 1;
    policy.boundary_mask          = 8'h00;
    policy.boundary_percent       = 0;
    policy.boundary_max           = 1;
    policy.ready_low_percent      = 0;
    policy.ready_low_max          = 1;
    policy.ready_boundary_percent = 0;
    policy.ready_boundary_max     = 1;
    policy.idle_group             = -1;
    policy.idle_cycles            = 0;
    return policy;
  endfunction

  function automatic hayle_layer new_layer(int groups, int strips, int code_bits, int outlier_count, int style = STYLE_RANDOM,
                                           bit random_slots = 1'b0);
    hayle_layer layer;
    layer = new(groups, strips, code_bits, outlier_count);
    if (random_slots) layer.random_outliers();
    else layer.spread_outliers();
    layer.fill(style);
    layer.build();
    if (layer.model_faults != 0) fail($sformatf("reference model disagrees with the result formula for %s", layer.describe()));
    return layer;
  endfunction

  task automatic do_load_sources(hayle_layer layer);
    @(negedge core_clk);
    active_layer    = layer;
    code_index      = 0;
    code_gap_index  = -1;
    code_gap        = 0;
    code_skip       = 1'b0;
    code_hold       = 1'b0;
    code_ended      = 1'b0;
    code_accept_cycle.delete();
    param_index     = 0;
    param_gap_index = -1;
    param_gap       = 0;
    param_skip      = 1'b0;
    param_hold      = 1'b0;
    param_ended     = 1'b0;
    result_next     = 0;
    result_zero_end = 1'b0;
    result_accept_cycle.delete();
    result_mode     = RESULT_NORMAL;
    code_active     = 1'b1;
    param_active    = 1'b1;
  endtask

  // A beat still offered is withdrawn, as when the stream partner is reset
  // after a layer that the block never started.
  task automatic do_drop_sources();
    @(negedge core_clk);
    code_active          = 1'b0;
    param_active         = 1'b0;
    result_mode          = RESULT_NONE;
    s_code_tvalid        = 1'b0;
    s_param_tvalid       = 1'b0;
    previous_code_valid  = 1'b0;
    previous_param_valid = 1'b0;
  endtask

  // Configure, load the streams and write START, which must be accepted.
  task automatic do_start_layer(hayle_layer layer, bit check_status = 1'b1);
    bit [31:0] status;
    do_configure(layer);
    do_load_sources(layer);
    expect_idle = 1'b0;
    do_reg_write(REG_CTRL, CTRL_START);
    if (check_status) begin
      do_reg_read(REG_STATUS, status);
      if ((status & STATUS_LAYER_BITS) != 0) fail($sformatf("STATUS 0x%08h after START: layer outcome bits not cleared", status));
      if (!status[0] && layer.result_beats() > 64) fail($sformatf("STATUS 0x%08h after START: BUSY not set", status));
    end
  endtask

  task automatic do_wait_not_busy(real timeout_ns, output bit [31:0] status, input int poll = 16);
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      do_reg_read(REG_STATUS, status);
      if (!status[0] || $realtime > limit) break;
      wait_fabric(poll);
    end
    if (status[0]) fail($sformatf("layer still BUSY after %0.0f ns, STATUS 0x%08h", timeout_ns, status));
  endtask

  function automatic real layer_timeout_ns(hayle_layer layer);
    return (4.0 * layer.groups * layer.strips * 65.0 + layer.param_beat.size() + 3000.0) * core_period_ns;
  endfunction

  // Wait for the end of a layer and check its outcome, results, streams,
  // STATUS and LAYER_END, then clear LAYER_END.
  task automatic do_finish_layer(hayle_layer layer, bit [31:0] outcome = STATUS_LAYER_DONE, real timeout_ns = 0.0);
    bit [31:0] status;
    bit [31:0] enable;
    bit [31:0] pending;
    do_wait_not_busy(timeout_ns > 0.0 ? timeout_ns : layer_timeout_ns(layer), status, layer.groups * layer.strips > 16 ? 64 : 8);
    if ((status & ~STATUS_BIST_BITS) != outcome || (status & STATUS_BIST_BITS) != bist_status) begin
      fail($sformatf("STATUS 0x%08h at the end of %s, expected 0x%08h", status, layer.describe(), outcome | bist_status));
    end
    if (outcome & STATUS_LAYER_DONE) begin
      if (result_mode != RESULT_CLOSED || result_next != layer.result_beats()) begin
        fail($sformatf("layer ended with %0d of %0d result beats", result_next, layer.result_beats()));
      end
      if (code_index != layer.code_beat.size() || param_index != layer.param_beat.size()) begin
        fail($sformatf("layer ended with %0d of %0d code and %0d of %0d parameter beats accepted", code_index,
                       layer.code_beat.size(), param_index, layer.param_beat.size()));
      end
    end
    do_reg_read(REG_IRQ_ENABLE, enable);
    do_reg_read(REG_IRQ_STATUS, pending);
    if (!pending[0]) fail($sformatf("IRQ_STATUS 0x%08h: LAYER_END not set at the end of the layer", pending));
    if (enable[0] && !irq) fail("irq low with LAYER_END pending and enabled");
    do_reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    do_reg_read(REG_IRQ_STATUS, pending);
    if (pending[0]) fail("LAYER_END still set after its write-one-to-clear");
    wait_fabric(1);
    if (irq && !(pending & enable)) fail("irq high with no enabled event pending");
    do_drop_sources();
    expect_idle = 1'b1;
  endtask

  task automatic do_run_layer(hayle_layer layer);
    do_start_layer(layer);
    do_finish_layer(layer);
  endtask

  // Weights a thousand cycles over the code beats from first to last.
  function automatic longint figure_from(hayle_layer layer, int first_beat);
    longint cycles;
    longint weights;
    if (code_accept_cycle.size() <= first_beat + 1) return 0;
    cycles  = code_accept_cycle[code_accept_cycle.size() - 1] - code_accept_cycle[first_beat] + 1;
    weights = longint'(code_accept_cycle.size() - first_beat) * layer.weights_per_word();
    return 1000 * weights / cycles;
  endfunction

  // The steady figure starts at the first beat of the fourth code block.
  // The two banks are filled ahead of binning, and the third block waits for
  // the first bank read, which starts only when the first group's records
  // are in, so neither shows the rate of binning.
  task automatic throughput_figure(hayle_layer layer, string name);
    longint figure;
    figure = figure_from(layer, 12 * layer.words_per_group());
    $display("FIGURE %s %0d", name, figure);
    if (figure < 63000) begin
      fail($sformatf("%s is %0d weights a kilocycle, below 63000", name, figure));
      show_code_stalls(layer);
    end
  endtask

  // With every input ahead of binning and the sink always ready, no group
  // waits, so in a short layer each strip's results follow those of the
  // strip before by exactly its groups of 65 cycles.
  function automatic void check_strip_pacing(hayle_layer layer);
    int strip_beats;
    strip_beats = STRIP_ROWS / 2;
    if (layer.long_layer || result_accept_cycle.size() < layer.result_beats()) return;
    for (int strip = 1; strip < layer.strips; strip++) begin
      longint spacing;
      spacing = result_accept_cycle[strip * strip_beats] - result_accept_cycle[(strip - 1) * strip_beats];
      if (spacing != 65 * layer.groups) begin
        fail($sformatf("results of strip %0d of %s came %0d cycles after those of strip %0d, expected %0d: binning waited",
                       strip, layer.describe(), spacing, strip - 1, 65 * layer.groups));
        break;
      end
    end
  endfunction

  // Code beats that waited longer than the bank read of one block allows.
  task automatic show_code_stalls(hayle_layer layer);
    int shown;
    int block_words;
    shown = 0;
    block_words = 4 * layer.words_per_group();
    for (int beat = 12 * layer.words_per_group() + 1; beat < code_accept_cycle.size() && shown < 12; beat++) begin
      longint gap;
      gap = code_accept_cycle[beat] - code_accept_cycle[beat - 1];
      if (gap > 1 && !(beat % block_words == 0 && gap <= 5)) begin
        $display("  code beat %0d (group %0d, word %0d) accepted %0d cycles after the one before, at core cycle %0d", beat,
                 beat / layer.words_per_group(), beat % layer.words_per_group(), gap, code_accept_cycle[beat]);
        shown++;
      end
    end
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // A time clear of both clocks' edges, so that a pin never moves on an edge.
  function automatic real clear_of_edges(real time_ns);
    real core_half;
    real fabric_half;
    real core_offset;
    real fabric_offset;
    core_half   = core_period_ns / 2.0;
    fabric_half = fabric_period_ns / 2.0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      core_offset   = (time_ns - core_epoch_ns) - core_half * $floor((time_ns - core_epoch_ns) / core_half);
      fabric_offset = (time_ns - fabric_phase_ns) - fabric_half * $floor((time_ns - fabric_phase_ns) / fabric_half);
      if (core_offset > 0.03 && core_half - core_offset > 0.03 && fabric_offset > 0.03 && fabric_half - fabric_offset > 0.03) break;
      time_ns += 0.041;
    end
    return time_ns;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Assert the chosen pins now (moved clear of the clock edges) and hold
  // them for length_ns. A core reset takes the stream partners with it; a
  // fabric reset alone turns the layer into an abort.
  task automatic pulse_reset(bit core, bit fabric, real length_ns);
    real release_ns;
    wait_until(clear_of_edges($realtime));
    if (core) begin
      core_rst_n   = 1'b0;
      code_active  = 1'b0;
      param_active = 1'b0;
      result_mode  = RESULT_NONE;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      bist_status  = '0;
      if (!core && result_mode == RESULT_NORMAL) result_mode = RESULT_ABORT;
    end
    release_ns = clear_of_edges($realtime + length_ns);
    wait_until(release_ns);
    if (core) core_rst_n = 1'b1;
    if (fabric) fabric_rst_n = 1'b1;
    if (fabric) fabric_rise_cycle = fabric_cycle;
  endtask

  // The same pulse in a process of its own, started after delay_ns.
  int pulses_running = 0;

  task automatic pulse_reset_later(bit core, bit fabric, real length_ns, real delay_ns = 0.0);
    pulses_running++;
    fork
      begin
        if (delay_ns > 0.0) #(delay_ns);
        pulse_reset(core, fabric, length_ns);
        pulses_running--;
      end
    join_none
  endtask

  task automatic wait_pulses();
    wait (pulses_running == 0);
  endtask

  // The design's assertions are held off until the power-on reset has
  // passed the synchronizers, because a netlist starts from a random state
  // in which their reset guards can read as released.
  task automatic power_on_reset();
    $assertoff;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    expect_idle  = 1'b1;
    #(30.0);
    core_rst_n   = 1'b1;
    #(0.7);
    fabric_rst_n = 1'b1;
    wait_fabric(10);
    response_watch = 1'b1;
    $asserton;
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after power-on reset");
  endtask

  // After an abort: keep the streams going until BUSY falls, then check
  // that each input packet was either drained through tlast or never
  // touched, and that the result packet was closed or never started.
  task automatic do_settle_abort(real timeout_ns, output bit [31:0] status);
    bit touched;
    do_wait_not_busy(timeout_ns, status, 4);
    touched = code_index != 0 || param_index != 0 || result_next != 0;
    if (touched) begin
      if (code_active && !code_ended) fail($sformatf("code packet not drained through tlast: %0d beats accepted", code_index));
      if (param_active && !param_ended) fail($sformatf("parameter packet not drained through tlast: %0d beats accepted", param_index));
    end
    if (result_next != 0 && result_mode != RESULT_CLOSED) fail("result packet of an aborted layer left open");
    do_drop_sources();
    expect_idle = 1'b1;
  endtask

  // ==========================================================================
  // Command server
  // ==========================================================================

  // The simulator inlines every task at each call, so the bus and layer tasks
  // run in this one process and the tests reach them through small wrappers.
  localparam int OP_WRITE        = 1;
  localparam int OP_READ         = 2;
  localparam int OP_EXPECT       = 3;
  localparam int OP_CONFIGURE    = 4;
  localparam int OP_LOAD         = 5;
  localparam int OP_DROP         = 6;
  localparam int OP_START        = 7;
  localparam int OP_WAIT_IDLE    = 8;
  localparam int OP_FINISH       = 9;
  localparam int OP_RUN          = 10;
  localparam int OP_SETTLE       = 11;
  localparam int OP_CONFIG_KEPT  = 12;
  localparam int OP_RESET_VALUES = 13;

  int         command_op        = 0;
  int         command_issued    = 0;
  int         command_completed = 0;
  hayle_layer command_layer;
  bit [11:0]  command_address   = '0;
  bit [31:0]  command_data      = '0;
  bit [31:0]  command_mask      = '0;
  bit         command_flag      = 1'b0;
  real        command_time_ns   = 0.0;
  int         command_count     = 0;
  string      command_text      = "";
  bit [31:0]  command_reply     = '0;

  task automatic call(int op);
    command_op = op;
    command_issued++;
    wait (command_completed == command_issued);
  endtask

  initial begin : command_server
    forever begin
      wait (command_issued != command_completed);
      case (command_op)
        OP_WRITE:        do_reg_write(command_address, command_data, command_flag);
        OP_READ:         do_reg_read(command_address, command_reply, command_flag);
        OP_EXPECT:       do_reg_expect(command_address, command_data, command_mask, command_text);
        OP_CONFIGURE:    do_configure(command_layer);
        OP_LOAD:         do_load_sources(command_layer);
        OP_DROP:         do_drop_sources();
        OP_START:        do_start_layer(command_layer, command_flag);
        OP_WAIT_IDLE:    do_wait_not_busy(command_time_ns, command_reply, command_count);
        OP_FINISH:       do_finish_layer(command_layer, command_data, command_time_ns);
        OP_RUN:          do_run_layer(command_layer);
        OP_SETTLE:       do_settle_abort(command_time_ns, command_reply);
        OP_CONFIG_KEPT:  do_check_config_kept(command_layer);
        OP_RESET_VALUES: do_check_reset_values(command_text);
        default:         fail($sformatf("unknown command %0d", command_op));
      endcase
      command_completed++;
    end
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    command_address = address;
    command_data    = data;
    command_flag    = expect_error;
    call(OP_WRITE);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    command_address = address;
    command_flag    = expect_error;
    call(OP_READ);
    data = command_reply;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    command_address = address;
    command_data    = expected;
    command_mask    = mask;
    command_text    = what;
    call(OP_EXPECT);
  endtask

  task automatic configure(hayle_layer layer);
    command_layer = layer;
    call(OP_CONFIGURE);
  endtask

  task automatic load_sources(hayle_layer layer);
    command_layer = layer;
    call(OP_LOAD);
  endtask

  task automatic drop_sources();
    call(OP_DROP);
  endtask

  task automatic start_layer(hayle_layer layer, bit check_status = 1'b1);
    command_layer = layer;
    command_flag  = check_status;
    call(OP_START);
  endtask

  task automatic wait_not_busy(real timeout_ns, output bit [31:0] status, input int poll = 16);
    command_time_ns = timeout_ns;
    command_count   = poll;
    call(OP_WAIT_IDLE);
    status = command_reply;
  endtask

  task automatic finish_layer(hayle_layer layer, bit [31:0] outcome = STATUS_LAYER_DONE, real timeout_ns = 0.0);
    command_layer   = layer;
    command_data    = outcome;
    command_time_ns = timeout_ns;
    call(OP_FINISH);
  endtask

  task automatic run_layer(hayle_layer layer);
    command_layer = layer;
    call(OP_RUN);
  endtask

  task automatic settle_abort(real timeout_ns, output bit [31:0] status);
    command_time_ns = timeout_ns;
    call(OP_SETTLE);
    status = command_reply;
  endtask

  task automatic check_config_kept(hayle_layer layer);
    command_layer = layer;
    call(OP_CONFIG_KEPT);
  endtask

  task automatic check_reset_values(string when);
    command_text = when;
    call(OP_RESET_VALUES);
  endtask

  // ==========================================================================
  // Test: power-virus workload
  // ==========================================================================

  task automatic test_workload();
    hayle_layer layer;
    longint     figure;
    layer = new_layer(33, 8, 4, 8, STYLE_VIRUS);
    $display("workload: %s, %0d code and %0d parameter beats", layer.describe(), layer.code_beat.size(), layer.param_beat.size());
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);
    run_layer(layer);

    figure = figure_from(layer, 0);
    $display("FIGURE weights_per_kcycle %0d", figure);
    $display("FIGURE virus_from_ns %0.1f", code_first_ns);
    $display("FIGURE virus_to_ns %0.1f", code_last_ns);
    if (figure < 63000) fail($sformatf("workload throughput %0d weights a kilocycle, below 63000", figure));
    throughput_figure(layer, "weights_per_kcycle_steady");
    if (core_cycle >= 20000) fail($sformatf("workload took %0d core cycles, not under 20000", core_cycle));
  endtask

  // ==========================================================================
  // Test: throughput of short layers
  // ==========================================================================

  task automatic test_short_layers();
    hayle_layer layer;
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);

    layer = new_layer(1, 64, 4, 8);
    run_layer(layer);
    throughput_figure(layer, "weights_per_kcycle_k128");
    check_strip_pacing(layer);

    layer = new_layer(8, 8, 4, 8);
    run_layer(layer);
    throughput_figure(layer, "weights_per_kcycle_k1024");
    check_strip_pacing(layer);

    layer = new_layer(32, 4, 4, 8);
    run_layer(layer);
    throughput_figure(layer, "weights_per_kcycle_k4096");
    check_strip_pacing(layer);

    // A block's 256 words have the 260 cycles of the other bank's read to
    // arrive, so a code source that idles four cycles in each block must
    // still keep each group starting on the swap of the one before.
    layer = new_layer(1, 12, 4, 8);
    flow.idle_group  = 2;
    flow.idle_cycles = 4;
    run_layer(layer);
    check_strip_pacing(layer);
    flow = full_rate();
  endtask

  // ==========================================================================
  // Test: long layer over two row groups
  // ==========================================================================

  task automatic test_long_layer();
    hayle_layer layer;
    flow = full_rate();
    layer = new_layer(33, 17, 4, 8);
    run_layer(layer);
    throughput_figure(layer, "weights_per_kcycle_k4224");
  endtask

  // ==========================================================================
  // Test: random layers
  // ==========================================================================

  task automatic test_random();
    int budget;
    int shapes [$];
    flow = full_rate();
    flow.code_gap_percent  = 5;
    flow.code_gap_max      = 3;
    flow.param_gap_percent = 5;
    flow.param_gap_max     = 3;
    flow.ready_low_percent = 5;
    flow.ready_low_max     = 4;
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);

    // one layer of each code width, a long layer, the largest short layer
    // and a layer of extreme values
    budget = 0;
    for (int round = 0; budget < 330; round++) begin
      hayle_layer layer;
      int groups;
      int strips;
      int bits;
      int style;
      bits   = 2 + round % 3;
      style  = STYLE_RANDOM;
      case (round % 6)
        0, 1, 2: begin
          groups = random_range(6, 1);
          strips = random_range(3, 1);
        end
        3: begin
          groups = random_range(37, 33);
          strips = 1;
        end
        4: begin
          groups = 32;
          strips = 1;
          style  = STYLE_EXTREME;
        end
        default: begin
          groups = random_range(31, 7);
          strips = random_range(2, 1);
        end
      endcase
      layer = new_layer(groups, strips, bits, random_range(8, 0), style, 1'b1);
      $display("random layer %0d: %s", round, layer.describe());
      run_layer(layer);
      budget += groups * strips;
    end
  endtask

  // ==========================================================================
  // Test: back-pressure and starved inputs
  // ==========================================================================

  task automatic test_flow();
    hayle_layer layer;
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);

    // random gaps on every stream and long gaps at strip boundaries
    flow = full_rate();
    flow.code_gap_percent       = 15;
    flow.code_gap_max           = 6;
    flow.param_gap_percent      = 15;
    flow.param_gap_max          = 6;
    flow.boundary_mask          = MARK_STRIP;
    flow.boundary_percent       = 60;
    flow.boundary_max           = 120;
    flow.ready_low_percent      = 20;
    flow.ready_low_max          = 8;
    flow.ready_boundary_percent = 50;
    flow.ready_boundary_max     = 300;
    layer = new_layer(1, 6, 4, 8);
    run_layer(layer);

    // gaps at block boundaries
    flow.boundary_mask          = MARK_BLOCK;
    flow.boundary_percent       = 80;
    flow.boundary_max           = 200;
    layer = new_layer(6, 2, 3, 5, STYLE_RANDOM, 1'b1);
    run_layer(layer);

    // gaps at pass and row-group boundaries of a long layer
    flow.boundary_mask          = MARK_PASS | MARK_ROW_GROUP | MARK_BLOCK;
    flow.boundary_percent       = 50;
    flow.boundary_max           = 150;
    flow.code_gap_percent       = 3;
    flow.param_gap_percent      = 3;
    flow.ready_low_percent      = 10;
    layer = new_layer(34, 2, 2, 8);
    run_layer(layer);

    // results held back for long, so binning must stop at a group boundary
    flow = full_rate();
    layer = new_layer(2, 8, 4, 8);
    ready_force_low = 1'b1;
    start_layer(layer);
    wait_core(3000);
    $display("results held back: %0d of %0d code beats taken in 3000 cycles", code_index, layer.code_beat.size());
    ready_force_low = 1'b0;
    wait_core(40);
    ready_force_low = 1'b1;
    wait_core(1500);
    ready_force_low = 1'b0;
    finish_layer(layer);

    // one stream starved for long in mid-strip, then the other
    layer = new_layer(4, 3, 4, 3);
    start_layer(layer);
    wait_core(300);
    param_hold = 1'b1;
    wait_core(700);
    param_hold = 1'b0;
    wait_core(200);
    code_hold = 1'b1;
    wait_core(700);
    code_hold = 1'b0;
    finish_layer(layer);
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic, and the first access after it
  // ==========================================================================

  task automatic do_check_config_kept(hayle_layer layer);
    do_reg_expect(REG_GROUPS, layer.groups, 32'hFFFF_FFFF, "(kept)");
    do_reg_expect(REG_STRIPS, layer.strips, 32'hFFFF_FFFF, "(kept)");
    do_reg_expect(REG_CODE_BITS, layer.code_bits, 32'hFFFF_FFFF, "(kept)");
    do_reg_expect(REG_OUTLIER_COUNT, layer.outlier_count, 32'hFFFF_FFFF, "(kept)");
    for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
      do_reg_expect(REG_OUTLIER_INDEX + 12'(4 * slot), layer.outlier_index[slot], 32'hFFFF_FFFF, "(kept)");
    end
  endtask

  task automatic do_check_reset_values(string when);
    do_reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_GROUPS, 32'd1, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_STRIPS, 32'd1, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_CODE_BITS, 32'd4, 32'hFFFF_FFFF, when);
    do_reg_expect(REG_OUTLIER_COUNT, 32'd0, 32'hFFFF_FFFF, when);
    for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
      do_reg_expect(REG_OUTLIER_INDEX + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF, when);
    end
  endtask

  task automatic core_reset_mid_layer();
    hayle_layer layer;
    bit [31:0]  status;
    bit [31:0]  pending;
    $display("core reset alone in mid-layer");
    flow = full_rate();
    flow.ready_low_percent = 10;
    flow.ready_low_max     = 6;
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END | IRQ_BIST_END);
    layer = new_layer(8, 3, 4, 6);
    start_layer(layer);
    wait_core(900);
    if (result_next == 0 && code_index == 0) fail("layer made no progress before the core reset");
    pulse_reset_later(1'b1, 1'b0, 60.0);
    wait_fabric(6);
    reg_read(REG_STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%08h during core reset: CORE_RESET not set", status));
    reg_write(REG_CTRL, CTRL_START, 1'b1);
    reg_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    wait_pulses();
    wait_fabric(12);
    reg_read(REG_STATUS, status);
    if (status != (STATUS_LAYER_ABORTED | bist_status)) begin
      fail($sformatf("STATUS 0x%08h after core reset of a running layer, expected LAYER_ABORTED", status));
    end
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_LAYER_END) fail($sformatf("IRQ_STATUS 0x%08h after the core reset, expected LAYER_END", pending));
    if (!irq) fail("irq low with LAYER_END pending and enabled");
    check_config_kept(layer);
    reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    expect_idle = 1'b1;
    wait_core(100);
    drop_sources();

    layer = new_layer(3, 2, 3, 8);
    run_layer(layer);
  endtask

  task automatic fabric_reset_mid_layer();
    hayle_layer layer;
    bit [31:0]  status;
    bit [31:0]  pending;
    $display("fabric reset alone in mid-layer, with a result beat waiting");
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);
    layer = new_layer(2, 6, 4, 8);
    start_layer(layer);
    wait(result_next >= 3);
    ready_force_low = 1'b1;
    wait_core(30);
    if (!m_res_tvalid) fail("no result beat waiting before the fabric reset");
    pulse_reset(1'b0, 1'b1, 40.0);
    wait_fabric(8);
    check_reset_values("after a fabric reset in mid-layer");
    reg_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS 0x%08h: BUSY clear while the abort waits for its result beat", status));
    if (irq) fail("irq high after a fabric reset");
    reg_write(REG_CTRL, CTRL_START, 1'b1);
    wait_core(200);
    reg_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS 0x%08h: BUSY clear while the abort waits for its result beat", status));
    ready_force_low = 1'b0;
    settle_abort(20000.0, status);
    if (!result_zero_end && !(result_mode == RESULT_CLOSED && result_next == layer.result_beats())) begin
      fail("result packet of the aborted layer not closed by a zero beat with tlast");
    end
    if (!code_ended || !param_ended) fail("input packets not drained through tlast after the fabric reset");
    if (status != 32'h0) fail($sformatf("STATUS 0x%08h after the abort, expected the reset value", status));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 32'h0) fail($sformatf("IRQ_STATUS 0x%08h after an abort by fabric reset, expected no event", pending));
    if (irq) fail("irq high with IRQ_ENABLE at its reset value");

    layer = new_layer(2, 2, 2, 4, STYLE_RANDOM, 1'b1);
    run_layer(layer);
  endtask

  // The core copy of a fabric reset enters at the second core edge after
  // the pin falls. The abort is registered at the third edge and the
  // parameter stream's ready at the fourth, so the drain shows at the fifth
  // edge and not before. The parameter stream is held not ready by a
  // starved code stream when the pin falls.
  task automatic fabric_reset_reaches_core();
    hayle_layer layer;
    bit [31:0]  status;
    int         edges;
    $display("fabric reset reaching the core domain");
    flow = full_rate();
    layer = new_layer(8, 2, 4, 8);
    start_layer(layer);
    code_hold = 1'b1;
    edges = 0;
    while (edges < 40) begin
      @(posedge core_clk);
      edges = s_param_tready ? 0 : edges + 1;
    end
    @(negedge core_clk);
    #(0.2);
    pulse_reset_later(1'b0, 1'b1, RESET_MIN_NS);
    edges = 0;
    while (edges < 40) begin
      @(posedge core_clk);
      edges++;
      if (s_param_tready) break;
    end
    $display("parameter stream ready again at core edge %0d after the fabric reset pin fell", edges);
    if (edges < 5) fail($sformatf("drain opened at core edge %0d after the fabric reset pin fell, ahead of its core copy", edges));
    code_hold = 1'b0;
    wait_pulses();
    settle_abort(20000.0, status);
    run_layer(new_layer(1, 1, 4, 8));
  endtask

  task automatic both_resets_mid_layer();
    hayle_layer layer;
    bit [31:0]  status;
    $display("both resets together in mid-layer");
    flow = full_rate();
    layer = new_layer(5, 3, 4, 8);
    start_layer(layer);
    wait_core(700);
    pulse_reset(1'b1, 1'b1, 30.0);
    wait_fabric(8);
    expect_idle = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[0] || (status & STATUS_LAYER_BITS) == STATUS_LAYER_DONE) begin
      fail($sformatf("STATUS 0x%08h after both resets", status));
    end
    check_reset_values("after both resets");
    wait_core(100);
    drop_sources();
    layer = new_layer(1, 2, 4, 2);
    run_layer(layer);
  endtask

  task automatic resets_during_bist();
    bit [31:0] status;
    bit [31:0] pending;
    $display("core reset and fabric reset during BIST");
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END | IRQ_BIST_END);
    reg_write(REG_CTRL, CTRL_BIST_START);
    wait_core(600);
    reg_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "(BIST running)");
    pulse_reset(1'b1, 1'b0, 25.0);
    wait_fabric(12);
    reg_read(REG_STATUS, status);
    if ((status & ~STATUS_LAYER_BITS) != STATUS_BIST_FAIL) begin
      fail($sformatf("STATUS 0x%08h after a core reset cut BIST, expected BIST_FAIL and no BIST_DONE", status));
    end
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_BIST_END) fail($sformatf("IRQ_STATUS 0x%08h after a core reset cut BIST, expected BIST_END", pending));
    reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
    bist_status = STATUS_BIST_FAIL;

    reg_write(REG_CTRL, CTRL_BIST_START);
    wait_core(600);
    pulse_reset(1'b0, 1'b1, 25.0);
    wait_fabric(8);
    check_reset_values("after a fabric reset during BIST");
    wait_not_busy(4000.0, status, 8);
    wait_core(3000);
    reg_read(REG_STATUS, status);
    if (status[1] || status[0]) fail($sformatf("STATUS 0x%08h: BIST not stopped by the fabric reset", status));
    wait_core(100);
    run_layer(new_layer(2, 1, 4, 8));
  endtask

  // Hold the chosen reset pins low for more than the minimum, then release
  // them between fabric edges 10 and 11 after the returned reference edge,
  // so that edge k after the pins rise is reference edge 10 + k.
  task automatic hold_reset_for_sweep(bit core, bit fabric, output real reference_ns);
    if (core) begin
      core_rst_n   = 1'b0;
      code_active  = 1'b0;
      param_active = 1'b0;
      result_mode  = RESULT_NONE;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      bist_status  = '0;
    end
    #(RESET_MIN_NS + 1.0);
    @(posedge fabric_clk);
    reference_ns = $realtime;
    pulses_running++;
    fork
      begin
        wait_until(clear_of_edges(reference_ns + 10.0 * fabric_period_ns + 1.0));
        if (core) core_rst_n = 1'b1;
        if (fabric) fabric_rst_n = 1'b1;
        pulses_running--;
      end
    join_none
  endtask

  // The negative edge after reference edge number, where a request issued
  // has its address phase close two edges later.
  task automatic wait_negedge_after(real reference_ns, int number);
    wait_until(reference_ns + number * fabric_period_ns + fabric_period_ns / 2.0);
  endtask

  // A write and read-back whose address phase closes at each fabric edge
  // from four before to eight after the reset pin rises. The address phase
  // closes on another slave's last data cycle, so hready comes from it.
  task automatic fabric_first_access();
    hayle_layer  layer;
    ahb_response response;
    bit [31:0]   pattern;
    real         reference_ns;
    $display("first access after a fabric reset");
    for (int edge_number = -4; edge_number <= 8; edge_number++) begin
      pattern = edge_number[0] ? IRQ_BIST_END : (IRQ_LAYER_END | IRQ_BIST_END);
      hold_reset_for_sweep(1'b0, 1'b1, reference_ns);
      // The other slave's address phase closes at reference edge 8 + k, and
      // after one wait state its data phase and the write's address phase
      // close at 10 + k.
      wait_negedge_after(reference_ns, 6 + edge_number);
      ahb_issue(other_request(1));
      ahb_issue(make_request(1'b1, REG_IRQ_ENABLE, pattern));
      ahb_issue(make_request(1'b0, REG_IRQ_ENABLE, 32'h0));
      ahb_collect(response);
      ahb_collect(response);
      if (response.error) fail($sformatf("write at edge %0d after the fabric reset got ERROR", edge_number));
      // The logic leaves reset at the fourth edge after the pin rose, so a
      // held data phase cannot end before the fifth.
      if (edge_number <= 3 && response.waits < 4 - edge_number) begin
        fail($sformatf("write at edge %0d after the fabric reset ended after %0d wait states, before the logic left reset",
                       edge_number, response.waits));
      end
      $display("write with its address phase at fabric edge %0d after the reset pin rose: %0d wait states", edge_number,
               response.waits);
      ahb_collect(response);
      if (response.error || response.data != pattern) begin
        fail($sformatf("read-back at edge %0d after the fabric reset: 0x%08h, expected 0x%08h", edge_number, response.data, pattern));
      end
      wait_pulses();
      wait_fabric(3);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // START at each edge around the end of a fabric reset runs a layer of
    // the reset configuration (one group, one strip, 4-bit codes).
    flow = full_rate();
    for (int edge_number = -3; edge_number <= 6; edge_number++) begin
      layer = new_layer(1, 1, 4, 0);
      hold_reset_for_sweep(1'b0, 1'b1, reference_ns);
      load_sources(layer);
      expect_idle = 1'b0;
      wait_negedge_after(reference_ns, 6 + edge_number);
      ahb_issue(other_request(1));
      ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
      ahb_collect(response);
      ahb_collect(response);
      if (response.error) fail($sformatf("START at edge %0d after the fabric reset got ERROR", edge_number));
      wait_pulses();
      finish_layer(layer);
    end
  endtask

  // START with its address phase at each fabric edge around the end of a
  // core reset: refused while the pin is low and up to the second edge after
  // it rises, accepted from the fifth edge at the latest, and never refused
  // after an acceptance.
  task automatic core_first_start();
    hayle_layer  layer;
    ahb_response response;
    real         reference_ns;
    int          first_accepted;
    $display("first START after a core reset");
    flow = full_rate();
    first_accepted = 99;
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);
    for (int edge_number = -3; edge_number <= 8; edge_number++) begin
      layer = new_layer(1, 1, 4, 2);
      configure(layer);
      hold_reset_for_sweep(1'b1, 1'b0, reference_ns);
      load_sources(layer);
      expect_idle = 1'b0;
      wait_negedge_after(reference_ns, 8 + edge_number);
      ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
      ahb_collect(response);
      wait_pulses();
      if (!response.error) begin
        if (first_accepted == 99) first_accepted = edge_number;
        if (edge_number <= 2) fail($sformatf("START accepted at edge %0d, before the core reset left its synchronizer", edge_number));
        finish_layer(layer);
      end else begin
        if (first_accepted != 99) fail($sformatf("START refused at edge %0d after one at edge %0d was accepted", edge_number, first_accepted));
        drop_sources();
        expect_idle = 1'b1;
        wait_fabric(8);
        reg_expect(REG_STATUS, 32'h0, STATUS_STATE_BITS, "(refused START)");
        wait_core(60);
      end
    end
    $display("first START accepted with its address phase at fabric edge %0d after the core reset pin rose", first_accepted);
    if (first_accepted > 5) fail($sformatf("no START accepted by fabric edge 5 after the core reset (first at %0d)", first_accepted));
  endtask

  // In test mode the core reset pin acts directly. The stream ports are
  // cleared by the first core edge after the pin falls, where the
  // synchronizer would keep them for another edge, and a START with its
  // address phase at the first fabric edge after the pin rises is accepted.
  task automatic test_mode_core_reset();
    hayle_layer  layer;
    hayle_layer  next_layer;
    ahb_response response;
    real         reference_ns;
    $display("core reset in test mode");
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);
    test_mode = 1'b1;
    layer = new_layer(8, 3, 4, 8);
    next_layer = new_layer(1, 2, 3, 4, STYLE_RANDOM, 1'b1);
    start_layer(layer);
    wait_core(300);
    configure(next_layer);
    @(negedge core_clk);
    while (!s_code_tready && !s_param_tready) @(negedge core_clk);
    #(0.2);
    fork
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        if (s_code_tready || s_param_tready || m_res_tvalid) begin
          fail($sformatf("stream port active after a test-mode core reset: s_code_tready %b s_param_tready %b m_res_tvalid %b",
                         s_code_tready, s_param_tready, m_res_tvalid));
        end
      end
    join_none
    hold_reset_for_sweep(1'b1, 1'b0, reference_ns);
    load_sources(next_layer);
    expect_idle = 1'b0;
    wait_negedge_after(reference_ns, 9);
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
    ahb_collect(response);
    wait_pulses();
    if (response.error) fail("START at the first fabric edge after a test-mode core reset got ERROR");
    reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    finish_layer(next_layer);
    test_mode = 1'b0;
  endtask

  // STATUS read in every fabric cycle. Each read must show at most one of
  // the outcome bits, none of the clean bits, and the cut outcome only once
  // CORE_RESET has been read set. An outcome must not change once read.
  bit        watch_core_reset = 1'b0;
  bit [31:0] watch_outcome    = '0;
  bit [4:0]  watch_reported   = '0;

  // Each rule is reported once a trial, so that one fault does not hide the
  // later trials behind the limit on printed errors.
  function automatic void watch_fail(int rule, string text);
    if (!watch_reported[rule]) fail(text);
    watch_reported[rule] = 1'b1;
  endfunction

  function automatic void watch_begin();
    watch_core_reset = 1'b0;
    watch_outcome    = '0;
    watch_reported   = '0;
  endfunction

  task automatic watch_status(int reads, bit [31:0] outcome_bits, bit [31:0] cut_bit, bit [31:0] clean_bits,
                              output bit [31:0] status);
    ahb_response response;
    @(negedge fabric_clk);
    for (int read = 0; read < reads; read++) ahb_issue(make_request(1'b0, REG_STATUS, 32'h0));
    for (int read = 0; read < reads; read++) begin
      ahb_collect(response);
      status = response.data;
      if (response.error) watch_fail(4, "STATUS read got ERROR");
      if (status[2]) watch_core_reset = 1'b1;
      if ((status & outcome_bits) == outcome_bits) begin
        watch_fail(0, $sformatf("STATUS 0x%08h at fabric cycle %0d: two outcomes at once", status, response.cycle));
      end
      if ((status & cut_bit) != 0 && !watch_core_reset) begin
        watch_fail(1, $sformatf("STATUS 0x%08h at fabric cycle %0d: outcome of a cut before CORE_RESET was read", status,
                                response.cycle));
      end
      if ((status & clean_bits) != 0) begin
        watch_fail(2, $sformatf("STATUS 0x%08h at fabric cycle %0d: error bit on a clean run", status, response.cycle));
      end
      if (watch_outcome != 0 && (status & outcome_bits) != watch_outcome) begin
        watch_fail(3, $sformatf("STATUS 0x%08h at fabric cycle %0d: outcome 0x%08h changed after it was read", status,
                                response.cycle, watch_outcome));
      end
      if ((status & outcome_bits) != 0) watch_outcome = status & outcome_bits;
    end
  endtask

  // A small layer runs to its end, and a 20 ns core reset falls offset_ns
  // after its last result beat is accepted.
  task automatic core_reset_at_layer_end(real offset_ns, inout int done_count, inout int aborted_count);
    hayle_layer layer;
    bit [31:0]  status;
    bit [31:0]  pending;
    bit [31:0]  outcome_bits;
    bit [31:0]  clean_bits;
    real        limit;
    outcome_bits = STATUS_LAYER_DONE | STATUS_LAYER_ABORTED;
    clean_bits   = STATUS_ORDER_ERROR | STATUS_FRAME_ERROR;
    layer = new_layer(1, 1, 4, 2, STYLE_RANDOM, 1'b1);
    @(posedge fabric_clk);
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    start_layer(layer);
    wait (result_mode == RESULT_CLOSED);
    if (result_next != layer.result_beats()) begin
      fail($sformatf("layer closed after %0d of %0d result beats", result_next, layer.result_beats()));
    end
    pulse_reset_later(1'b1, 1'b0, RESET_MIN_NS, offset_ns);
    watch_begin();
    watch_status(40, outcome_bits, STATUS_LAYER_ABORTED, clean_bits, status);
    wait_pulses();
    limit = $realtime + 200.0;
    while ((status & (STATUS_BUSY | STATUS_CORE_RESET)) != 0 && $realtime < limit) begin
      watch_status(4, outcome_bits, STATUS_LAYER_ABORTED, clean_bits, status);
    end
    if ((status & STATUS_STATE_BITS) != 0) fail($sformatf("STATUS 0x%08h 200 ns after the core reset: not idle", status));
    if ((status & outcome_bits) == STATUS_LAYER_DONE) done_count++;
    else if ((status & outcome_bits) == STATUS_LAYER_ABORTED) aborted_count++;
    else fail($sformatf("STATUS 0x%08h after a core reset %0.3f ns after the last result beat: no single outcome", status, offset_ns));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_LAYER_END) fail($sformatf("IRQ_STATUS 0x%08h after the layer end and core reset, expected LAYER_END", pending));
    reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    wait_fabric(20);
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 0) fail($sformatf("IRQ_STATUS 0x%08h: a second event after the core reset at %0.3f ns", pending, offset_ns));
    watch_status(1, outcome_bits, STATUS_LAYER_ABORTED, clean_bits, status);
    drop_sources();
    expect_idle = 1'b1;
  endtask

  // Time from BIST_START to irq with BIST_END enabled, at the clock phase of
  // the trials.
  task automatic calibrate_bist(output real end_ns);
    ahb_response response;
    bit [31:0]   result;
    real         start_ns;
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_END);
    @(posedge fabric_clk);
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    @(negedge fabric_clk);
    start_ns = $realtime;
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_BIST_START));
    ahb_collect(response);
    if (response.error) fail("BIST_START got ERROR");
    wait (irq);
    end_ns = $realtime - start_ns;
    reg_expect(REG_STATUS, STATUS_BIST_DONE, ~STATUS_LAYER_BITS, "(BIST calibration)");
    reg_read(REG_BIST_RESULT, result);
    if (result != 0) fail($sformatf("BIST_RESULT 0x%08h, expected no failing SRAM", result));
    reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    bist_status = STATUS_BIST_DONE;
    $display("calibration: irq at %0.1f ns after BIST_START", end_ns);
  endtask

  // A BIST on good memories with a 20 ns core reset falling offset_ns from
  // the calibrated irq. BIST_RESULT holds the last BIST that ran to its end,
  // so it reads 0 whichever outcome is reported.
  task automatic core_reset_at_bist_end(real end_ns, real offset_ns, inout int done_count, inout int failed_count);
    ahb_response response;
    bit [31:0]   status;
    bit [31:0]   pending;
    bit [31:0]   result;
    bit [31:0]   outcome_bits;
    real         start_ns;
    real         limit;
    outcome_bits = STATUS_BIST_DONE | STATUS_BIST_FAIL;
    @(posedge fabric_clk);
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    @(negedge fabric_clk);
    start_ns = $realtime;
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_BIST_START));
    ahb_collect(response);
    if (response.error) fail("BIST_START got ERROR");
    pulse_reset_later(1'b1, 1'b0, RESET_MIN_NS, start_ns + end_ns + offset_ns - $realtime);
    watch_begin();
    wait_until(start_ns + end_ns - 40.0);
    watch_status(60, outcome_bits, STATUS_BIST_FAIL, 32'h0, status);
    wait_pulses();
    limit = $realtime + 200.0;
    while ((status & (STATUS_BIST_BUSY | STATUS_CORE_RESET)) != 0 && $realtime < limit) begin
      watch_status(4, outcome_bits, STATUS_BIST_FAIL, 32'h0, status);
    end
    if ((status & STATUS_STATE_BITS) != 0) fail($sformatf("STATUS 0x%08h 200 ns after the core reset: not idle", status));
    reg_read(REG_BIST_RESULT, result);
    if ((status & outcome_bits) == STATUS_BIST_DONE) begin
      done_count++;
    end else if ((status & outcome_bits) == STATUS_BIST_FAIL) begin
      failed_count++;
    end else begin
      fail($sformatf("STATUS 0x%08h after a core reset %0.3f ns from the BIST end: no single outcome", status, offset_ns));
    end
    if (result != 0) fail($sformatf("BIST_RESULT 0x%08h on good memories with STATUS 0x%08h", result, status));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_BIST_END) fail($sformatf("IRQ_STATUS 0x%08h after the BIST end and core reset, expected BIST_END", pending));
    reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
    wait_fabric(20);
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 0) fail($sformatf("IRQ_STATUS 0x%08h: a second event after the core reset at %0.3f ns", pending, offset_ns));
    bist_status = status & STATUS_BIST_BITS;
    $display("core reset %0.1f ns from the BIST end: STATUS 0x%08h, BIST_RESULT 0x%08h", offset_ns, status, result);
  endtask

  // Offsets up to 8 ns, where the end and the reset cross together, are
  // taken in finer steps.
  task automatic core_reset_at_layer_ends();
    int done_count;
    int aborted_count;
    $display("core reset at the end of a layer");
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    done_count    = 0;
    aborted_count = 0;
    for (int step = 0; step <= 20; step++) core_reset_at_layer_end(step * 0.4, done_count, aborted_count);
    for (int step = 1; step <= 6; step++) core_reset_at_layer_end(8.0 + step * 2.0, done_count, aborted_count);
    $display("core reset after the last result beat: LAYER_DONE in %0d trials, LAYER_ABORTED in %0d", done_count, aborted_count);
  endtask

  task automatic core_reset_at_bist_ends();
    real end_ns;
    int  done_count;
    int  failed_count;
    $display("core reset at the end of a BIST");
    calibrate_bist(end_ns);
    done_count   = 0;
    failed_count = 0;
    for (int step = 0; step <= 8; step++) core_reset_at_bist_end(end_ns, step * 1.3 - 11.0, done_count, failed_count);
    $display("core reset around the BIST end: BIST_DONE in %0d trials, BIST_FAIL in %0d", done_count, failed_count);
    run_layer(new_layer(1, 1, 3, 4, STYLE_RANDOM, 1'b1));
  endtask

  task automatic test_reset_alone();
    core_reset_mid_layer();
    fabric_reset_mid_layer();
    fabric_reset_reaches_core();
    both_resets_mid_layer();
    resets_during_bist();
    fabric_first_access();
    core_first_start();
    test_mode_core_reset();
    core_reset_at_layer_ends();
  endtask

  // ==========================================================================
  // Test: minimum-length resets across the clock-crossing handshakes
  // ==========================================================================

  // One trial: a small layer started at a fixed phase of the two clocks,
  // and a 20 ns reset asserted offset_ns after START leaves the master.
  // START may be refused if the reset is already seen; otherwise exactly one
  // LAYER_END must follow, with an outcome that fits the reset.
  task automatic reset_trial(bit core, bit fabric, real offset_ns, bit report = 1'b0);
    hayle_layer layer;
    ahb_response response;
    bit [31:0] status;
    bit [31:0] pending;
    bit        accepted;
    bit        after_reset;
    real       start_ns;

    layer = new_layer(1, 1, 4, 0);
    configure(layer);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    load_sources(layer);
    expect_idle = 1'b0;
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    @(negedge fabric_clk);
    start_ns = $realtime + 4.0 * fabric_period_ns;
    pulse_reset_later(core, fabric, RESET_MIN_NS, start_ns + offset_ns - $realtime);
    wait_until(start_ns);
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
    ahb_collect(response);
    accepted = !response.error;
    wait_pulses();

    // A START whose address phase closed while the fabric logic was in
    // reset is served after the reset, and its layer must run normally.
    after_reset = accepted && fabric && response.cycle > fabric_rise_cycle;
    if (after_reset) begin
      if (core) load_sources(layer);
      result_mode = RESULT_NORMAL;
      finish_layer(layer);
      if (report) $display("trial core %0d fabric %0d offset %0.3f ns: START served after the reset", core, fabric, offset_ns);
      return;
    end
    wait_fabric(10);

    if (core) begin
      expect_idle = 1'b1;
      wait_not_busy(2000.0, status, 2);
    end else begin
      settle_abort(20000.0, status);
    end
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, pending);
    if (report) $display("trial core %0d fabric %0d offset %0.3f ns: START %s, STATUS 0x%08h, IRQ_STATUS 0x%08h, results %0d",
                         core, fabric, offset_ns, accepted ? "accepted" : "refused", status, pending, result_next);
    if ((status & STATUS_STATE_BITS) != 0) fail($sformatf("STATUS 0x%08h after the reset trial: not idle", status));
    if (fabric) begin
      if ((status & STATUS_LAYER_BITS) != 0 || pending != 0) begin
        fail($sformatf("STATUS 0x%08h with IRQ_STATUS 0x%08h after a fabric reset at %0.3f ns, expected reset values",
                       status, pending, offset_ns));
      end
    end else if (accepted) begin
      if (!pending[0]) fail($sformatf("START accepted but no LAYER_END after a core reset at %0.3f ns", offset_ns));
      if ((status & STATUS_LAYER_BITS) != STATUS_LAYER_DONE && (status & STATUS_LAYER_BITS) != STATUS_LAYER_ABORTED) begin
        fail($sformatf("STATUS 0x%08h after a core reset at %0.3f ns: no single outcome", status, offset_ns));
      end
      if ((status & STATUS_LAYER_DONE) && result_next != layer.result_beats()) fail("LAYER_DONE with result beats missing");
    end else begin
      if (pending[0]) fail($sformatf("refused START but LAYER_END set after a core reset at %0.3f ns", offset_ns));
    end
    if (pending[0]) reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    drop_sources();
    expect_idle = 1'b1;
    wait_fabric(30);
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 0) fail($sformatf("IRQ_STATUS 0x%08h: a second event after the reset trial at %0.3f ns", pending, offset_ns));
    reg_read(REG_STATUS, status);
    if ((status & STATUS_STATE_BITS) != 0) fail($sformatf("STATUS 0x%08h: phantom start after the reset trial", status));
  endtask

  // Measure the START/capture handshake and the layer end in fabric cycles
  // from START, on an undisturbed layer at the same clock phase.
  task automatic calibrate(output real capture_ns, output real end_ns);
    hayle_layer layer;
    ahb_response response;
    bit [31:0] status;
    real start_ns;
    layer = new_layer(1, 1, 4, 0);
    configure(layer);
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END);
    load_sources(layer);
    expect_idle = 1'b0;
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    @(negedge fabric_clk);
    start_ns = $realtime;
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
    capture_ns = 0.0;
    for (int poll = 0; poll < 40; poll++) ahb_issue(make_request(1'b0, REG_STATUS, 32'h0));
    ahb_collect(response);
    for (int poll = 0; poll < 40; poll++) begin
      ahb_collect(response);
      if (capture_ns == 0.0 && !response.data[3]) capture_ns = $realtime - start_ns;
    end
    wait (irq);
    end_ns = $realtime - start_ns;
    finish_layer(layer);
    $display("calibration: CAPTURE clear by %0.1f ns, irq at %0.1f ns after START", capture_ns, end_ns);
  endtask

  // The next layer's packets queued behind what is left of the current ones,
  // as a source that was not reset sends them.
  function automatic hayle_layer queue_behind(hayle_layer next);
    if (code_active) begin
      for (int beat = active_layer.code_beat.size() - 1; beat >= code_index; beat--) begin
        next.code_beat.push_front(active_layer.code_beat[beat]);
        next.code_mark.push_front(active_layer.code_mark[beat]);
      end
    end
    if (param_active) begin
      for (int beat = active_layer.param_beat.size() - 1; beat >= param_index; beat--) begin
        next.param_beat.push_front(active_layer.param_beat[beat]);
        next.param_mark.push_front(active_layer.param_mark[beat]);
      end
    end
    return next;
  endfunction

  // One trial: a layer of the reset configuration waits at both inputs, the
  // CTRL write that carries the request has its address phase close at
  // fabric edge N, and the fabric reset pin falls offset_ns from N. An OKAY
  // START must end in a run or an abort that drains both packets before BUSY
  // reads 0, an OKAY BIST_START must leave BIST_BUSY clear, and in every
  // case the next START runs a layer against the model with the stream
  // partners left running.
  task automatic start_meets_fabric_reset(bit [31:0] request, real offset_ns, real length_ns);
    hayle_layer  layer;
    hayle_layer  next_layer;
    ahb_response response;
    bit [31:0]   status;
    bit [31:0]   pending;
    bit [31:0]   result;
    bit [31:0]   expected;
    bit          accepted;
    bit          served_after;
    real         reference_ns;
    real         limit;
    string       name;
    string       outcome;

    name  = request == CTRL_START ? "START" : "BIST_START";
    layer = new_layer(1, 1, 4, 0);
    configure(layer);
    load_sources(layer);
    expect_idle = request != CTRL_START;
    @(posedge fabric_clk);
    while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
    reference_ns = $realtime;
    pulse_reset_later(1'b0, 1'b1, length_ns, 3.0 * fabric_period_ns + offset_ns);
    wait_negedge_after(reference_ns, 1);
    ahb_issue(make_request(1'b1, REG_CTRL, request));
    ahb_collect(response);
    accepted = !response.error;
    wait_pulses();
    served_after = accepted && response.cycle > fabric_rise_cycle;
    wait_fabric(6);

    if (request == CTRL_START && served_after) begin
      outcome = "served after the reset";
      result_mode = RESULT_NORMAL;
      finish_layer(layer);
    end else if (request == CTRL_START && accepted) begin
      wait_not_busy(20000.0, status, 2);
      outcome = $sformatf("accepted before the reset, %0d code and %0d parameter beats taken, %0d results", code_index,
                          param_index, result_next);
      if (!code_ended || !param_ended) begin
        fail($sformatf("START got OKAY at fabric reset offset %0.3f ns, but BUSY reads 0 with %0d of %0d code and %0d of %0d %s",
                       offset_ns, code_index, layer.code_beat.size(), param_index, layer.param_beat.size(),
                       "parameter beats taken"));
      end
      if (result_next != 0 && result_mode != RESULT_CLOSED) fail("result packet of an aborted layer left open");
      if (status != 32'h0) fail($sformatf("STATUS 0x%08h after the abort, expected the reset value", status));
      expect_idle = 1'b1;
    end else if (request == CTRL_START) begin
      // The refused START has no effect, so its packets are still waiting
      // and the next START runs them.
      outcome = "refused";
      wait_not_busy(2000.0, status, 2);
      wait_core(40);
      if (code_index != 0 || param_index != 0 || result_next != 0) begin
        fail($sformatf("START got ERROR at fabric reset offset %0.3f ns, but %0d code and %0d parameter beats were taken",
                       offset_ns, code_index, param_index));
      end
      start_layer(layer);
      finish_layer(layer);
    end else begin
      outcome = !accepted ? "refused" : served_after ? "served after the reset" : "accepted before the reset";
      limit = $realtime + 4000.0 * core_period_ns;
      reg_read(REG_STATUS, status);
      while ((status & STATUS_STATE_BITS) != 0 && $realtime < limit) begin
        wait_fabric(8);
        reg_read(REG_STATUS, status);
      end
      if (status[1]) fail($sformatf("BIST_BUSY still set %0.0f ns after BIST_START, STATUS 0x%08h", 4000.0 * core_period_ns, status));
      expected = served_after ? STATUS_BIST_DONE : 32'h0;
      if ((status & ~STATUS_STATE_BITS) != expected) begin
        fail($sformatf("STATUS 0x%08h after a BIST_START %s at fabric reset offset %0.3f ns, expected 0x%08h", status, outcome,
                       offset_ns, expected));
      end
      reg_read(REG_BIST_RESULT, result);
      if (result != 0) fail($sformatf("BIST_RESULT 0x%08h on good memories, expected 0", result));
      reg_read(REG_IRQ_STATUS, pending);
      if (pending != (served_after ? IRQ_BIST_END : 32'h0)) fail($sformatf("IRQ_STATUS 0x%08h after a BIST_START %s", pending, outcome));
      reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
      bist_status = status & STATUS_BIST_BITS;
      if (code_index != 0 || param_index != 0) fail("packets waiting for START were taken around a BIST_START");
      expect_idle = 1'b0;
      result_mode = RESULT_NORMAL;
      reg_write(REG_CTRL, CTRL_START);
      finish_layer(layer);
    end
    $display("%s with the fabric reset pin at %0.3f ns from its address phase, %0.1f ns long: %s", name, offset_ns, length_ns, outcome);

    next_layer = queue_behind(new_layer(1, 1, 2, 3, STYLE_RANDOM, 1'b1));
    start_layer(next_layer);
    finish_layer(next_layer);
  endtask

  task automatic test_reset_sweep();
    real capture_ns;
    real end_ns;
    int  steps;
    flow = full_rate();
    calibrate(capture_ns, end_ns);

    // across the START and capture handshake
    steps = int'((capture_ns + 4.0 * fabric_period_ns) / core_period_ns) + 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = -8; step < steps; step++) begin
        reset_trial(kind != 1, kind != 0, step * core_period_ns + 0.2, step % 8 == 0);
      end
    end

    // across the end of the layer
    steps = int'(12.0 * fabric_period_ns / core_period_ns);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        reset_trial(kind != 1, kind != 0, end_ns - 8.0 * fabric_period_ns + step * core_period_ns, step % 8 == 0);
      end
    end

    // from random states of larger layers
    for (int trial = 0; trial < 6; trial++) begin
      hayle_layer layer;
      bit [31:0]  status;
      bit         core;
      bit         fabric;
      core   = trial % 3 != 1;
      fabric = trial % 3 != 0;
      flow = full_rate();
      flow.ready_low_percent = 20;
      flow.ready_low_max     = 10;
      flow.code_gap_percent  = 10;
      flow.code_gap_max      = 5;
      layer = new_layer(random_range(35, 1), random_range(2, 1), random_range(4, 2), random_range(8, 0), STYLE_RANDOM, 1'b1);
      start_layer(layer);
      wait_core(random_range(int'(layer.groups * layer.strips * 65 * 0.9), 20));
      #(random_range(900, 0) / 1000.0);
      $display("random reset core %0d fabric %0d at core cycle %0d of %s", core, fabric, core_cycle, layer.describe());
      pulse_reset(core, fabric, RESET_MIN_NS);
      wait_fabric(10);
      if (core) begin
        expect_idle = 1'b1;
        wait_not_busy(2000.0, status, 2);
        drop_sources();
      end else begin
        param_skip = trial > 2;
        settle_abort(layer_timeout_ns(layer), status);
      end
      reg_write(REG_IRQ_STATUS, IRQ_LAYER_END | IRQ_BIST_END);
      flow = full_rate();
      run_layer(new_layer(random_range(3, 1), 1, random_range(4, 2), random_range(8, 0), STYLE_RANDOM, 1'b1));
    end

    // START and BIST_START meeting a fabric reset
    $display("START and BIST_START meeting a fabric reset");
    flow = full_rate();
    reg_write(REG_IRQ_STATUS, IRQ_LAYER_END | IRQ_BIST_END);
    for (int step = 0; step <= 30; step++) begin
      start_meets_fabric_reset(CTRL_START, (step - 15) * fabric_period_ns / 6.0 + 0.1, RESET_MIN_NS + step % 6);
    end
    for (int step = 0; step <= 14; step++) begin
      start_meets_fabric_reset(CTRL_BIST_START, (step - 7) * fabric_period_ns / 3.0 + 0.1, RESET_MIN_NS + step % 6);
    end
  endtask

  // ==========================================================================
  // Test: requests that meet
  // ==========================================================================

  task automatic out_of_range_starts();
    int        fields [$];
    bit [31:0] values [$];
    bit [31:0] status;
    $display("START with configuration out of range");
    fields = '{0, 0, 0, 1, 2, 2, 2, 2, 3, 3};
    values = '{32'd0, 32'd513, 32'd1023, 32'd0, 32'd0, 32'd1, 32'd5, 32'd7, 32'd9, 32'd15};
    reg_read(REG_STATUS, status);
    foreach (fields[i]) begin
      bit [11:0] address;
      bit [31:0] keep;
      address = fields[i] == 0 ? REG_GROUPS : fields[i] == 1 ? REG_STRIPS : fields[i] == 2 ? REG_CODE_BITS : REG_OUTLIER_COUNT;
      reg_read(address, keep);
      reg_write(address, values[i]);
      reg_write(REG_CTRL, CTRL_START, 1'b1);
      wait_core(30);
      reg_expect(REG_STATUS, status, 32'hFFFF_FFFF, $sformatf("(START refused with 0x%03h = %0d)", address, values[i]));
      reg_write(address, keep);
    end
  endtask

  // A write-one-to-clear of LAYER_END placed on each fabric cycle around the
  // cycle in which the end of a layer sets it. LAYER_END must be seen in
  // every trial, and must stay set when the write meets the event.
  task automatic clear_race();
    ahb_response response;
    real capture_ns;
    real end_ns;
    int  kept;
    int  cleared;
    $display("IRQ_STATUS write-one-to-clear racing LAYER_END");
    flow = full_rate();
    calibrate(capture_ns, end_ns);
    kept = 0;
    cleared = 0;
    for (int offset = -5; offset <= 3; offset++) begin
      hayle_layer layer;
      bit [31:0] pending;
      real start_ns;
      int rises;
      layer = new_layer(1, 1, 4, 0);
      configure(layer);
      load_sources(layer);
      expect_idle = 1'b0;
      while (fabric_cycle % 3 != 0) @(posedge fabric_clk);
      @(negedge fabric_clk);
      start_ns = $realtime;
      rises = irq_rises;
      ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
      // the data phase of the clear ends about offset cycles after irq rose
      wait_until(start_ns + end_ns + (offset - 3) * fabric_period_ns - 0.5 * fabric_period_ns);
      @(negedge fabric_clk);
      ahb_issue(make_request(1'b1, REG_IRQ_STATUS, IRQ_LAYER_END));
      ahb_collect(response);
      ahb_collect(response);
      if (response.error) fail("IRQ_STATUS write got ERROR");
      wait_not_busy(5000.0, pending, 2);
      wait_fabric(6);
      reg_read(REG_IRQ_STATUS, pending);
      if (irq_rises == rises && !pending[0]) fail($sformatf("LAYER_END lost with the clear at offset %0d", offset));
      if (pending[0]) kept++;
      else cleared++;
      reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
      drop_sources();
      expect_idle = 1'b1;
    end
    $display("clear race: LAYER_END kept in %0d trials, cleared in %0d", kept, cleared);
    if (kept == 0 || cleared == 0) fail("clear race sweep did not straddle the event");
  endtask

  // The start handshakes are four-phase, so they must not depend on the
  // ratio of the clocks. With the core clock slowed below the fabric clock,
  // the fabric sees the core leave reset before the core's own half of the
  // handshake does, so a start written as soon as CORE_RESET falls reaches
  // the core only if its request is held until the acknowledge.
  task automatic first_start_after_core_reset(bit [31:0] request, hayle_layer layer = null);
    ahb_response response;
    int          refused;
    pulse_reset(1'b1, 1'b0, 12.0 * SLOW_CORE_NS);
    if (layer != null) begin
      load_sources(layer);
      expect_idle = 1'b0;
    end
    refused = 0;
    forever begin
      ahb_transfer(make_request(1'b1, REG_CTRL, request), response);
      if (!response.error) break;
      refused++;
      if (refused > 40) begin
        fail("start still refused 40 writes after the core reset");
        break;
      end
    end
    $display("start accepted after %0d refused writes", refused);
  endtask

  task automatic slow_core_starts();
    hayle_layer layer;
    bit [31:0]  status;
    bit [31:0]  pending;
    bit [31:0]  result;
    longint     bist_begin;
    real        limit;
    real        nominal_ns;
    $display("first BIST_START and START after a core reset, core period %0.2f ns", SLOW_CORE_NS);
    nominal_ns       = core_period_ns;
    core_period_next = SLOW_CORE_NS;
    wait_core(4);

    // ---- BIST
    first_start_after_core_reset(CTRL_BIST_START);
    bist_begin  = core_cycle;
    bist_status = '0;
    limit = $realtime + 5200.0 * SLOW_CORE_NS;
    reg_read(REG_STATUS, status);
    while (status[1] && $realtime < limit) begin
      wait_fabric(32);
      reg_read(REG_STATUS, status);
    end
    if (status[1]) fail($sformatf("BIST still busy %0d core cycles after BIST_START", core_cycle - bist_begin));
    if ((status & ~STATUS_LAYER_BITS) != STATUS_BIST_DONE) fail($sformatf("STATUS 0x%08h after BIST, expected BIST_DONE", status));
    reg_read(REG_BIST_RESULT, result);
    if (result != 0) fail($sformatf("BIST_RESULT 0x%08h, expected no failing SRAM", result));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_BIST_END) fail($sformatf("IRQ_STATUS 0x%08h after BIST, expected BIST_END", pending));
    reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
    bist_status = STATUS_BIST_DONE;

    // ---- layer
    layer = new_layer(1, 2, 4, 8);
    configure(layer);
    first_start_after_core_reset(CTRL_START, layer);
    finish_layer(layer);

    core_period_next = nominal_ns;
    wait_core(4);
  endtask

  task automatic test_requests();
    hayle_layer layer;
    hayle_layer next_layer;
    ahb_response response;
    bit [31:0] status;
    bit [31:0] pending;
    bit [31:0] result;
    int        bad_record;
    longint    bist_begin;
    flow = full_rate();
    reg_write(REG_IRQ_ENABLE, IRQ_LAYER_END | IRQ_BIST_END);

    // ---- configuration write in the cycle after START, START while busy
    $display("configuration write in the cycle after START, START while busy");
    layer = new_layer(4, 4, 4, 8);
    configure(layer);
    load_sources(layer);
    expect_idle = 1'b0;
    @(negedge fabric_clk);
    ahb_issue(make_request(1'b1, REG_CTRL, CTRL_START));
    ahb_issue(make_request(1'b1, REG_GROUPS, 32'd1));
    ahb_issue(make_request(1'b1, REG_OUTLIER_INDEX, 32'd5));
    ahb_collect(response);
    if (response.error) fail("START got ERROR");
    ahb_collect(response);
    if (!response.error) fail("GROUPS write in the cycle after START got OKAY while CAPTURE is set");
    ahb_collect(response);
    reg_expect(REG_GROUPS, layer.groups, 32'hFFFF_FFFF, "(write during CAPTURE)");
    reg_write(REG_CTRL, CTRL_START, 1'b1);
    reg_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    reg_write(REG_CTRL, CTRL_START | CTRL_BIST_START, 1'b1);
    // after capture a configuration write applies to the next layer only
    next_layer = new_layer(2, 2, 2, 8, STYLE_RANDOM, 1'b1);
    wait_core(200);
    reg_read(REG_STATUS, status);
    if (status[3]) fail($sformatf("STATUS 0x%08h: CAPTURE still set 200 cycles after START", status));
    configure(next_layer);
    finish_layer(layer);
    load_sources(next_layer);
    expect_idle = 1'b0;
    reg_write(REG_CTRL, CTRL_START);
    finish_layer(next_layer);

    // ---- out-of-range START, START and BIST_START together
    out_of_range_starts();
    reg_write(REG_CTRL, CTRL_START | CTRL_BIST_START, 1'b1);
    wait_core(20);
    reg_expect(REG_STATUS, 32'h0, STATUS_STATE_BITS, "(START with BIST_START)");

    // ---- BIST_START mid-layer, START mid-BIST, BIST passing
    $display("BIST requests meeting a layer, then BIST on all SRAMs");
    layer = new_layer(3, 2, 4, 8);
    start_layer(layer);
    wait_core(150);
    reg_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    finish_layer(layer);

    reg_write(REG_CTRL, CTRL_BIST_START);
    bist_begin = core_cycle;
    bist_status = '0;
    reg_expect(REG_STATUS, STATUS_BIST_BUSY, ~STATUS_LAYER_BITS, "(BIST running)");
    reg_write(REG_CTRL, CTRL_START, 1'b1);
    reg_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    // The next layer is offered during BIST and must not be taken before
    // its START.
    layer = new_layer(5, 1, 3, 8);
    load_sources(layer);
    wait_not_busy(10000.0, status, 32);
    wait_fabric(4);
    reg_read(REG_STATUS, status);
    while (status[1]) begin
      wait_fabric(16);
      reg_read(REG_STATUS, status);
    end
    $display("BIST ran for about %0d core cycles", core_cycle - bist_begin);
    if (core_cycle - bist_begin < 1300 || core_cycle - bist_begin > 5200) begin
      fail($sformatf("BIST took %0d core cycles, far from the stated 2600", core_cycle - bist_begin));
    end
    if ((status & ~STATUS_LAYER_BITS) != STATUS_BIST_DONE) fail($sformatf("STATUS 0x%08h after BIST, expected BIST_DONE", status));
    reg_read(REG_BIST_RESULT, result);
    if (result != 0) fail($sformatf("BIST_RESULT 0x%08h, expected no failing SRAM", result));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != IRQ_BIST_END) fail($sformatf("IRQ_STATUS 0x%08h after BIST, expected BIST_END", pending));
    if (!irq) fail("irq low with BIST_END pending and enabled");
    reg_write(REG_IRQ_STATUS, IRQ_BIST_END);
    bist_status = STATUS_BIST_DONE;
    configure(layer);
    expect_idle = 1'b0;
    reg_write(REG_CTRL, CTRL_START);
    finish_layer(layer);

    // ---- out-of-turn record
    $display("out-of-turn record");
    layer = new_layer(3, 3, 4, 4);
    layer.param_beat[layer.param_beat.size() / 2][129:128] = RECORD_SCALE;
    if (layer.param_beat[layer.param_beat.size() / 2 - 1][129:128] == RECORD_TABLE &&
        layer.param_beat[layer.param_beat.size() / 2 + 1][129:128] == RECORD_SCALE) begin
      layer.param_beat[layer.param_beat.size() / 2][129:128] = RECORD_OUTLIER;
    end
    start_layer(layer);
    bad_record = layer.param_beat.size() / 2;
    wait (param_index > bad_record);
    result_mode = result_mode == RESULT_NORMAL ? RESULT_ABORT : result_mode;
    // Once the abort has surely begun, the code stream ends its drain early
    // with a tlast beat. Sooner, the beat would be a misplaced tlast.
    wait_core(50);
    code_skip = 1'b1;
    settle_abort(20000.0, status);
    if (status != (STATUS_LAYER_ABORTED | STATUS_ORDER_ERROR | bist_status)) begin
      fail($sformatf("STATUS 0x%08h after an out-of-turn record, expected LAYER_ABORTED and ORDER_ERROR", status));
    end
    if (!code_ended || !param_ended) fail("input packets not drained through tlast after the out-of-turn record");
    $display("out-of-turn record: drain ended after %0d of %0d code beats, %0d result beats before the abort", code_accept_cycle.size(),
             layer.code_beat.size(), result_next);
    reg_read(REG_IRQ_STATUS, pending);
    if (!pending[0]) fail("no LAYER_END after the aborted layer");
    reg_write(REG_IRQ_STATUS, IRQ_LAYER_END);
    run_layer(new_layer(2, 1, 4, 8));

    // ---- misplaced and missing tlast
    $display("misplaced and missing tlast");
    layer = new_layer(2, 2, 4, 3);
    layer.code_beat[10][256] = 1'b1;
    start_layer(layer);
    finish_layer(layer, STATUS_LAYER_DONE | STATUS_FRAME_ERROR);
    layer = new_layer(2, 1, 3, 3);
    layer.param_beat[layer.param_beat.size() - 1][130] = 1'b0;
    start_layer(layer);
    finish_layer(layer, STATUS_LAYER_DONE | STATUS_FRAME_ERROR);
    layer = new_layer(1, 2, 2, 0);
    layer.param_beat[20][130] = 1'b1;
    start_layer(layer);
    finish_layer(layer, STATUS_LAYER_DONE | STATUS_FRAME_ERROR);
    run_layer(new_layer(1, 1, 4, 1));

    // ---- IRQ_STATUS clear racing its event
    clear_race();

    // ---- first starts after a core reset, core clock below the fabric clock
    slow_core_starts();

    // ---- core reset meeting the end of a BIST
    core_reset_at_bist_ends();
  endtask

  // ==========================================================================
  // Test: AHB-Lite responses and register reset values
  // ==========================================================================

  // Erroneous address phases that close at fabric edge N while the reset pin
  // falls from 2.75 cycles before N to a quarter cycle after it, so that the
  // logic enters reset before N, at N, and in either cycle of the ERROR.
  task automatic error_meets_fabric_reset();
    ahb_request  requests [$];
    string       names [$];
    ahb_response response;
    real         reference_ns;
    real         offset_ns;
    $display("ERROR responses meeting the entry into a fabric reset");
    requests.push_back(make_request(1'b0, 12'h001, 32'h0));
    requests.push_back(make_request(1'b0, 12'h030, 32'h0));
    requests.push_back(make_request(1'b1, REG_ID, 32'h0));
    names = '{"unaligned read of 0x001", "read of unmapped 0x030", "write to ID"};
    foreach (requests[i]) begin
      string waits;
      waits = "";
      for (int step = 0; step < 13; step++) begin
        offset_ns = (step - 11) * fabric_period_ns / 4.0;
        @(posedge fabric_clk);
        reference_ns = $realtime;
        pulse_reset_later(1'b0, 1'b1, RESET_MIN_NS, 4.0 * fabric_period_ns + offset_ns);
        wait_negedge_after(reference_ns, 2);
        ahb_issue(requests[i]);
        ahb_collect(response);
        if (!response.error) begin
          fail($sformatf("%s got OKAY with the fabric reset pin falling %0.3f ns from its address phase", names[i], offset_ns));
        end
        waits = {waits, $sformatf(" %0d", response.waits)};
        wait_pulses();
        wait_fabric(6);
      end
      $display("%s: wait states with the reset pin from -2.75 to +0.25 cycles:%s", names[i], waits);
    end
    check_reset_values("after ERROR responses at the entry into a fabric reset");
  endtask

  task automatic test_ahb();
    ahb_response response;
    ahb_request  request;
    bit [11:0]   unmapped [$];
    bit [11:0]   readable [$];
    bit [31:0]   data;

    $display("reset values");
    check_reset_values("after power-on reset");
    reg_expect(REG_STATUS, 32'h0);

    $display("unused bits");
    reg_write(REG_GROUPS, 32'hFFFF_FFFF);
    reg_expect(REG_GROUPS, 32'h3FF);
    reg_write(REG_STRIPS, 32'hFFFF_FFFF);
    reg_expect(REG_STRIPS, 32'hFFFF);
    reg_write(REG_CODE_BITS, 32'hFFFF_FFFF);
    reg_expect(REG_CODE_BITS, 32'h7);
    reg_write(REG_OUTLIER_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_OUTLIER_COUNT, 32'hF);
    for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
      reg_write(REG_OUTLIER_INDEX + 12'(4 * slot), 32'hFFF0_0000 | (slot * 4097));
      reg_expect(REG_OUTLIER_INDEX + 12'(4 * slot), (slot * 4097) & 32'hFFFF);
    end
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    if (irq) fail("irq high with no event pending");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    $display("ERROR responses");
    // read-only registers
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF, 1'b1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_BIST_RESULT, 32'h0);
    reg_expect(REG_CTRL, 32'h0);

    // unmapped offsets, read and write
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h064, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h5, 1'b1);
      reg_read(unmapped[i], data, 1'b1);
    end
    reg_expect(REG_GROUPS, 32'h3FF);

    // sizes other than a word, and unaligned addresses, on every register
    readable = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_BIST_RESULT, REG_GROUPS, REG_STRIPS,
                 REG_CODE_BITS, REG_OUTLIER_COUNT, REG_OUTLIER_INDEX, REG_OUTLIER_INDEX + 12'd28};
    foreach (readable[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        request = make_request(1'b1, readable[i], 32'h1);
        request.size = 3'(size);
        ahb_transfer(request, response);
        if (!response.error) fail($sformatf("write of size %0d to 0x%03h got OKAY", size, readable[i]));
        request.write = 1'b0;
        ahb_transfer(request, response);
        if (!response.error) fail($sformatf("read of size %0d from 0x%03h got OKAY", size, readable[i]));
      end
      for (int offset = 1; offset < 4; offset++) begin
        reg_write(readable[i] + 12'(offset), 32'h1, 1'b1);
        reg_read(readable[i] + 12'(offset), data, 1'b1);
      end
    end
    reg_expect(REG_GROUPS, 32'h3FF, 32'hFFFF_FFFF, "(after refused writes)");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "(after refused writes)");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "(after refused writes to CTRL)");

    // back-to-back ERROR and OKAY transfers
    @(negedge fabric_clk);
    ahb_issue(make_request(1'b1, REG_STRIPS, 32'd9));
    request = make_request(1'b1, 12'h030, 32'h1);
    ahb_issue(request);
    ahb_issue(make_request(1'b0, REG_STRIPS, 32'h0));
    request = make_request(1'b0, REG_STRIPS + 12'd2, 32'h0);
    ahb_issue(request);
    ahb_issue(make_request(1'b1, REG_STRIPS, 32'd3));
    ahb_issue(make_request(1'b0, REG_STRIPS, 32'h0));
    ahb_collect(response);
    if (response.error) fail("pipelined write got ERROR");
    ahb_collect(response);
    if (!response.error) fail("pipelined unmapped write got OKAY");
    ahb_collect(response);
    if (response.error || response.data != 32'd9) fail($sformatf("pipelined read after an ERROR: 0x%08h", response.data));
    ahb_collect(response);
    if (!response.error) fail("pipelined unaligned read got OKAY");
    ahb_collect(response);
    ahb_collect(response);
    if (response.data != 32'd3) fail($sformatf("pipelined read-back 0x%08h, expected 3", response.data));

    // a burst is a series of single transfers
    @(negedge fabric_clk);
    request = make_request(1'b1, REG_OUTLIER_INDEX, 32'd11);
    ahb_issue(request);
    request.address = REG_OUTLIER_INDEX + 12'd4;
    request.data    = 32'd12;
    request.trans   = TRANS_SEQ;
    ahb_issue(request);
    request.write   = 1'b0;
    ahb_issue(request);
    for (int i = 0; i < 3; i++) ahb_collect(response);
    if (response.error || response.data != 32'd12) fail($sformatf("SEQ read-back 0x%08h, expected 12", response.data));
    reg_expect(REG_OUTLIER_INDEX, 32'd11);

    // a bad size right behind a clean transfer, with hready high throughout
    // and hready last low while another slave's wait states showed size 2
    @(negedge fabric_clk);
    ahb_issue(other_request(2));
    ahb_issue(make_request(1'b1, REG_STRIPS, 32'd6));
    request = make_request(1'b0, REG_STRIPS, 32'h0);
    request.size = 3'd0;
    ahb_issue(request);
    ahb_issue(make_request(1'b0, REG_STRIPS, 32'h0));
    for (int i = 0; i < 2; i++) ahb_collect(response);
    if (response.error) fail("write behind another slave's wait states got ERROR");
    ahb_collect(response);
    if (!response.error) fail("byte read right behind a clean transfer got OKAY");
    ahb_collect(response);
    if (response.error || response.data != 32'd6) fail($sformatf("read-back 0x%08h, expected 6", response.data));

    $display("IDLE, BUSY and transfers to another slave");
    request = make_request(1'b1, REG_STRIPS, 32'd77);
    request.trans = TRANS_IDLE;
    ahb_transfer(request, response);
    request.trans = TRANS_BUSY;
    ahb_transfer(request, response);
    request = make_request(1'b1, REG_STRIPS, 32'd78);
    request.select = 1'b0;
    request.waits = 3;
    ahb_transfer(request, response);
    request = make_request(1'b1, REG_CTRL, CTRL_START);
    request.select = 1'b0;
    ahb_transfer(request, response);
    reg_expect(REG_STRIPS, 32'd6, 32'hFFFF_FFFF, "(IDLE, BUSY and unselected writes must not land)");
    wait_core(20);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "(unselected START must not start)");

    // a transfer held by another slave's wait states, then one to the block
    @(negedge fabric_clk);
    ahb_issue(other_request(4));
    ahb_issue(make_request(1'b1, REG_STRIPS, 32'd5));
    ahb_issue(other_request(2));
    ahb_issue(make_request(1'b0, REG_STRIPS, 32'd0));
    for (int i = 0; i < 4; i++) ahb_collect(response);
    if (response.data != 32'd5) fail($sformatf("read after another slave's wait states: 0x%08h", response.data));

    // a fabric reset returns every register to its reset value
    reg_write(REG_IRQ_ENABLE, 32'h3);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    wait_fabric(8);
    check_reset_values("after a fabric reset");
    reg_expect(REG_STATUS, 32'h0);

    error_meets_fabric_reset();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    flow = full_rate();
    $display("test %s, seed %0d, core period %0.4f ns, fabric period %0.4f ns", test_name, seed, core_period_ns, fabric_period_ns);

    power_on_reset();
    case (test_name)
      "workload":    test_workload();
      "short":       test_short_layers();
      "long":        test_long_layer();
      "random":      test_random();
      "flow":        test_flow();
      "reset_alone": test_reset_alone();
      "reset_sweep": test_reset_sweep();
      "requests":    test_requests();
      "ahb":         test_ahb();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
