// ============================================================================
// hayle_four_state_tb.sv
// Unknown-state check of the control outputs after reset
// ============================================================================
`timescale 1ns/1fs

// Implicit nets are turned off for the bench and the RTL read after it. With
// them on, Icarus takes a package constant that is first used in a port
// connection for an implicit net (hayle_ingest record types).
`default_nettype none

module hayle_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.9375;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE  = 0.3;
  localparam real POWER_UP      = 5.0;
  localparam real RESET_LENGTH  = 20.0;
  localparam real DRIVE_DELAY   = 0.1;

  localparam int CHECK_CYCLES = 600;
  localparam int READ_DELAY   = 24;
  localparam int READ_WAITS   = 16;

  localparam logic [11:0] REG_ID   = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4847_0001;
  localparam int          READS    = 17;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         s_code_tvalid;
  wire          s_code_tready;
  logic [255:0] s_code_tdata;
  logic         s_code_tlast;
  logic         s_param_tvalid;
  wire          s_param_tready;
  logic [127:0] s_param_tdata;
  logic [1:0]   s_param_tuser;
  logic         s_param_tlast;
  wire          m_res_tvalid;
  logic         m_res_tready;
  wire  [127:0] m_res_tdata;
  wire          m_res_tlast;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  logic         scan_en;
  logic         test_mode;
  logic [115:0] scan_in;
  wire  [115:0] scan_out;

  hayle_gemm u_dut (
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start once the reset pins are low.
  logic clocks_on;

  initial begin
    core_clk = 1'b0;
    wait (clocks_on === 1'b1);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    wait (clocks_on === 1'b1);
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The retiming flops of the four synchronizers are set low at power-up.
  // Left unknown, they give the logic two or three edges with an unknown
  // reset, in which the simulator takes the else branch of "if (!rst_n)"
  // and so clears registers that have no reset at all.
  task automatic preset_reset_retiming();
    force u_dut.u_core_reset.retime_first_n         = 1'b0;
    force u_dut.u_core_reset.retime_second_n        = 1'b0;
    force u_dut.u_fabric_reset.retime_first_n       = 1'b0;
    force u_dut.u_fabric_reset.retime_second_n      = 1'b0;
    force u_dut.u_core_reset_fabric.retime_first_n  = 1'b0;
    force u_dut.u_core_reset_fabric.retime_second_n = 1'b0;
    force u_dut.u_fabric_reset_core.retime_first_n  = 1'b0;
    force u_dut.u_fabric_reset_core.retime_second_n = 1'b0;
    #(DRIVE_DELAY);
    release u_dut.u_core_reset.retime_first_n;
    release u_dut.u_core_reset.retime_second_n;
    release u_dut.u_fabric_reset.retime_first_n;
    release u_dut.u_fabric_reset.retime_second_n;
    release u_dut.u_core_reset_fabric.retime_first_n;
    release u_dut.u_core_reset_fabric.retime_second_n;
    release u_dut.u_fabric_reset_core.retime_first_n;
    release u_dut.u_fabric_reset_core.retime_second_n;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 10;

  logic checking;
  int   failure_count [OUTPUTS];
  int   printed_errors;

  function automatic string output_name(input int index);
    case (index)
      0:       return "s_code_tready";
      1:       return "s_param_tready";
      2:       return "m_res_tvalid";
      3:       return "m_res_tlast";
      4:       return "scan_out";
      5:       return "hreadyout";
      6:       return "hresp";
      7:       return "irq";
      8:       return "hrdata";
      default: return "register_read";
    endcase
  endfunction

  task automatic check_known(input int index, input logic [127:0] value, input int width);
    logic [127:0] mask;

    mask = (128'd1 << width) - 128'd1;
    if (!$isunknown(value & mask)) begin
      return;
    end
    failure_count[index]++;
    if (printed_errors < 20) begin
      printed_errors++;
      if (width == 1) begin
        $display("ERROR %0.3f ns  %s is %b", $realtime, output_name(index), value[0]);
      end else begin
        $display("ERROR %0.3f ns  %s is %h", $realtime, output_name(index), value & mask);
      end
    end
  endtask

  // Both domains are sampled at their falling edge, away from the rising
  // edge at which every output register changes.
  int core_cycles;
  int fabric_cycles;

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      check_known(0, 128'(s_code_tready), 1);
      check_known(1, 128'(s_param_tready), 1);
      check_known(2, 128'(m_res_tvalid), 1);
      check_known(3, 128'(m_res_tlast), 1);
      check_known(4, 128'(scan_out), 116);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      check_known(5, 128'(hreadyout), 1);
      check_known(6, 128'(hresp), 1);
      check_known(7, 128'(irq), 1);
    end
  end

  // ==========================================================================
  // AHB-Lite bus
  // ==========================================================================

  // This block is the only slave, so hready follows hreadyout in a data
  // phase of the bench and is high otherwise.
  logic data_phase;

  assign hready = data_phase ? hreadyout : 1'b1;

  // Address and control are unknown while htrans is IDLE, which is legal.
  task automatic bus_idle();
    hsel      = 1'bx;
    haddr     = 'x;
    htrans    = HTRANS_IDLE;
    hwrite    = 1'bx;
    hsize     = 'x;
    hburst    = 'x;
    hprot     = 'x;
    hmastlock = 1'bx;
    hwdata    = 'x;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int waits;

    // address phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    haddr  = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize  = 3'd2;

    // data phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    bus_idle();
    data_phase = 1'b1;

    // Outputs come from fabric_clk registers, so the value at the falling
    // edge is the one that the closing rising edge samples.
    waits = 0;
    forever begin
      @(negedge fabric_clk);
      if (hreadyout !== 1'b0 || waits == READ_WAITS) begin
        break;
      end
      waits++;
    end
    if (waits == READ_WAITS) begin
      failure_count[9]++;
      $display("ERROR %0.3f ns  read of %h not done after %0d wait states", $realtime, address, waits);
    end
    data     = hrdata;
    response = hresp;

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    data_phase = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every readable register, the write-only CTRL aside.
  function automatic logic [11:0] read_address(input int index);
    case (index)
      0:       return REG_ID;
      1:       return 12'h008;
      2:       return 12'h00C;
      3:       return 12'h010;
      4:       return 12'h014;
      5:       return 12'h020;
      6:       return 12'h024;
      7:       return 12'h028;
      8:       return 12'h02C;
      default: return 12'h040 + 12'(4 * (index - 9));
    endcase
  endfunction

  logic [11:0] address;
  logic [31:0] value;
  logic        response;

  initial begin
    clocks_on      = 1'b0;
    checking       = 1'b0;
    printed_errors = 0;
    core_cycles    = 0;
    fabric_cycles  = 0;
    data_phase     = 1'b0;
    foreach (failure_count[index]) begin
      failure_count[index] = 0;
    end

    // power-up, clocks stopped
    // Scan and test mode must be low in functional operation, so they are
    // the only inputs that start known.
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 'x;
    core_rst_n     = 1'bx;
    fabric_rst_n   = 1'bx;
    s_code_tvalid  = 1'bx;
    s_code_tdata   = 'x;
    s_code_tlast   = 1'bx;
    s_param_tvalid = 1'bx;
    s_param_tdata  = 'x;
    s_param_tuser  = 'x;
    s_param_tlast  = 1'bx;
    m_res_tready   = 1'bx;
    hsel           = 1'bx;
    haddr          = 'x;
    htrans         = 'x;
    hwrite         = 1'bx;
    hsize          = 'x;
    hburst         = 'x;
    hprot          = 'x;
    hmastlock      = 1'bx;
    hwdata         = 'x;
    #(POWER_UP);

    // both resets for the minimum length
    // Stream masters hold tvalid low while they are reset with the core.
    // m_res_tready stays unknown for the whole run, since no result is sent.
    core_rst_n     = 1'b0;
    fabric_rst_n   = 1'b0;
    s_code_tvalid  = 1'b0;
    s_param_tvalid = 1'b0;
    bus_idle();
    preset_reset_retiming();
    clocks_on = 1'b1;
    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    checking     = 1'b1;
    $display("INFO  %0.3f ns  both resets released after %0.1f ns", $realtime, RESET_LENGTH);

    // register reads
    repeat (READ_DELAY) @(posedge fabric_clk);
    for (int index = 0; index < READS; index++) begin
      address = read_address(index);
      bus_read(address, value, response);
      check_known(8, 128'(value), 32);
      check_known(6, 128'(response), 1);
      $display("INFO  %0.3f ns  read %h: %h", $realtime, address, value);
      if (response !== 1'b0 || (address == REG_ID && value !== ID_VALUE)) begin
        failure_count[9]++;
        $display("ERROR %0.3f ns  read %h gave %h with response %b", $realtime, address, value, response);
      end
    end

    wait (core_cycles >= CHECK_CYCLES);
    checking = 1'b0;
    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    string failing_names;

    failing_names = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failure_count[index] != 0) begin
        failing_names = {failing_names, " ", output_name(index)};
        $display("INFO  %-14s %0d failing samples", output_name(index), failure_count[index]);
      end
    end

    $display("INFO  checked %0d core and %0d fabric cycles after release", core_cycles, fabric_cycles);
    if (failing_names == "") begin
      $display("PASS four-state: every control output known after reset");
      $finish;
    end
    $display("FAIL four-state:%s", failing_names);
    $fatal(1, "control outputs unknown or wrong after reset");
  endtask

  // Stop a run that hangs, for example on a read that never completes.
  initial begin
    #(POWER_UP + RESET_LENGTH + 2000.0);
    $display("FAIL four-state: timeout");
    $fatal(1, "timeout");
  end

endmodule
