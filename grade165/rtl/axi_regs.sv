module axi_regs
  import roif_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]             s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             s_axi_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]             s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  input  logic                    core_running,
  input  logic                    core_drained,
  input  logic                    core_in_reset,
  input  logic [6:0][31:0]        counters,
  input  logic [31:0]             roi_discarded,

  output logic [CIRCLE_TOL_W-1:0] circle_tol,
  output logic [Z_TOL_W-1:0]      z_tol,
  output logic [RATIO_W-1:0]      radius_ratio,
  output logic [MARGIN_W-1:0]     margin,
  output logic [2:0][2*EDGE_W-1:0] edges,
  output logic [LIMIT_W-1:0]      roi_limit,
  output logic                    run_strobe,
  output logic                    stop_strobe
);

  // word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CIRCLE_TOL = 10'h004;
  localparam logic [9:0] ADDR_Z_TOL = 10'h005;
  localparam logic [9:0] ADDR_RADIUS_RATIO = 10'h006;
  localparam logic [9:0] ADDR_MARGIN = 10'h007;
  localparam logic [9:0] ADDR_EDGE1 = 10'h008;
  localparam logic [9:0] ADDR_EDGE2 = 10'h009;
  localparam logic [9:0] ADDR_EDGE3 = 10'h00A;
  localparam logic [9:0] ADDR_ROI_LIMIT = 10'h00B;
  localparam logic [9:0] ADDR_COUNTER0 = 10'h010;
  localparam logic [9:0] ADDR_ROI_DISCARDED = 10'h017;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [RATIO_W-1:0] RATIO_RESET = 12'h100;

  // channel receivers
  logic [9:0]  write_addr;
  logic        write_addr_valid;
  logic [29:0] write_data;
  logic        write_strobe_full;
  logic        write_data_valid;
  logic [9:0]  read_addr;
  logic        read_addr_valid;
  logic        serve_write;
  logic        serve_read;

  skid_buffer #(.WIDTH(10)) u_aw (
    .clk,
    .rst_n,
    .scan_en,
    .in_data(s_axi_awaddr[11:2]),
    .in_valid(s_axi_awvalid),
    .in_ready(s_axi_awready),
    .out_data(write_addr),
    .out_valid(write_addr_valid),
    .out_ready(serve_write)
  );

  // no register field reaches bits [31:30]
  skid_buffer #(.WIDTH(31)) u_w (
    .clk,
    .rst_n,
    .scan_en,
    .in_data({&s_axi_wstrb, s_axi_wdata[29:0]}),
    .in_valid(s_axi_wvalid),
    .in_ready(s_axi_wready),
    .out_data({write_strobe_full, write_data}),
    .out_valid(write_data_valid),
    .out_ready(serve_write)
  );

  skid_buffer #(.WIDTH(10)) u_ar (
    .clk,
    .rst_n,
    .scan_en,
    .in_data(s_axi_araddr[11:2]),
    .in_valid(s_axi_arvalid),
    .in_ready(s_axi_arready),
    .out_data(read_addr),
    .out_valid(read_addr_valid),
    .out_ready(serve_read)
  );

  // one transaction at a time, a complete write ahead of a read, and a RUN stays open
  // while its strobe is high
  wire idle = ~s_axi_bvalid & ~s_axi_rvalid & ~run_strobe;
  wire write_waiting = write_addr_valid & write_data_valid;

  assign serve_write = idle & write_waiting;
  assign serve_read = idle & ~write_waiting & read_addr_valid;

  // write decode
  wire config_open = ~core_running & core_drained & ~core_in_reset;
  wire write_control = (write_addr == ADDR_CONTROL);
  wire write_config = (write_addr >= ADDR_CIRCLE_TOL) & (write_addr <= ADDR_ROI_LIMIT);
  wire command_stop = write_data[1];
  wire command_run = write_data[0] & ~write_data[1];
  wire control_ok = ~command_run | config_open;
  wire write_ok = write_strobe_full & ((write_control & control_ok) | (write_config & config_open));
  wire config_write = serve_write & write_ok & write_config;
  wire run_accept = serve_write & write_strobe_full & write_control & command_run & config_open;

  // configuration registers, each behind its own clock gate
  // the gates also open in reset: a reset held from time zero has no falling edge, so
  // in simulation these registers would otherwise never see it
  logic [6:0] config_clk;

  for (genvar i = 0; i < 7; i++) begin : g_config_gate
    clock_gate u_gate (
      .clk,
      .enable(~rst_n | (config_write & (write_addr == ADDR_CIRCLE_TOL + 10'(i)))),
      .test_enable(scan_en),
      .gated_clk(config_clk[i])
    );
  end

  wire [2*EDGE_W-1:0] edge_in = {write_data[16+EDGE_W-1:16], write_data[EDGE_W-1:0]};

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      circle_tol <= '0;
    end else begin
      circle_tol <= write_data[CIRCLE_TOL_W-1:0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      z_tol <= '0;
    end else begin
      z_tol <= write_data[Z_TOL_W-1:0];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      radius_ratio <= RATIO_RESET;
    end else begin
      radius_ratio <= write_data[RATIO_W-1:0];
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      margin <= '0;
    end else begin
      margin <= write_data[MARGIN_W-1:0];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_edge
    logic [2*EDGE_W-1:0] value;

    always_ff @(posedge config_clk[4+i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= edge_in;
      end
    end

    assign edges[i] = value;
  end

  // the ROI limit holds its value through a multiplexer, with no clock gate of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_limit <= '0;
    end else if (config_write & (write_addr == ADDR_ROI_LIMIT)) begin
      roi_limit <= write_data[LIMIT_W-1:0];
    end
  end

  // commands, one cfg_clk cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_strobe <= 1'b0;
      stop_strobe <= 1'b0;
    end else begin
      run_strobe <= run_accept;
      stop_strobe <= serve_write & write_strobe_full & write_control & command_stop;
    end
  end

  // write response
  // a RUN is answered in the cycle after its strobe, by when the strobe has set running if it
  // acted at all, so a strobe lost to a clk_core reset gets SLVERR
  wire [1:0] run_answer = core_running ? RESP_OKAY : RESP_SLVERR;
  wire [1:0] write_answer = write_ok ? RESP_OKAY : RESP_SLVERR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (s_axi_bready | ~s_axi_bvalid) begin
      s_axi_bvalid <= (serve_write & ~run_accept) | run_strobe;
      s_axi_bresp <= run_strobe ? run_answer : write_answer;
    end
  end

  // read decode
  function automatic logic [31:0] edge_word(input logic [2*EDGE_W-1:0] value);
    return {4'd0, value[2*EDGE_W-1:EDGE_W], 4'd0, value[EDGE_W-1:0]};
  endfunction

  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_addr)
      ADDR_ID: read_value = {ID_MAGIC, ID_VERSION, 4'd0, 4'(LANES)};
      ADDR_CONTROL: read_value = '0;
      ADDR_STATUS: read_value = {29'd0, core_in_reset, core_drained, core_running};
      ADDR_CIRCLE_TOL: read_value = 32'(circle_tol);
      ADDR_Z_TOL: read_value = 32'(z_tol);
      ADDR_RADIUS_RATIO: read_value = 32'(radius_ratio);
      ADDR_MARGIN: read_value = 32'(margin);
      ADDR_EDGE1: read_value = edge_word(edges[0]);
      ADDR_EDGE2: read_value = edge_word(edges[1]);
      ADDR_EDGE3: read_value = edge_word(edges[2]);
      ADDR_ROI_LIMIT: read_value = 32'(roi_limit);
      ADDR_ROI_DISCARDED: read_value = roi_discarded;
      default: read_mapped = 1'b0;
    endcase
    for (int i = 0; i < 7; i++) begin
      if (read_addr == ADDR_COUNTER0 + 10'(i)) begin
        read_value = counters[i];
        read_mapped = 1'b1;
      end
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (s_axi_rready | ~s_axi_rvalid) begin
      s_axi_rvalid <= serve_read;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk,
    .enable(serve_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

endmodule
