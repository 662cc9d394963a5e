// ===========================================================================
// band_regs.sv : band registers on the clk_fs register bus
// ===========================================================================

module band_regs (
  input  logic        clk_fs,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_we,
  input  logic        bus_re,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  input  logic        armed,
  input  logic [17:0] threshold,
  input  logic        slip,
  output logic        blank,
  output logic        qinv,
  output logic [31:0] freq_pending,
  output logic [31:0] phase_pending,
  output logic        phase_write,
  output logic [11:0] qwin,
  output logic [12:0] qtarget,
  output logic [7:0]  qstep,
  output logic [17:0] qthr_init,
  output logic        divtest
);

  localparam logic [5:0] ADDR_CTRL      = 6'h00;
  localparam logic [5:0] ADDR_FREQ      = 6'h01;
  localparam logic [5:0] ADDR_PHASE     = 6'h02;
  localparam logic [5:0] ADDR_NCO_STAT  = 6'h03;
  localparam logic [5:0] ADDR_QWIN      = 6'h04;
  localparam logic [5:0] ADDR_QTARGET   = 6'h05;
  localparam logic [5:0] ADDR_QSTEP     = 6'h06;
  localparam logic [5:0] ADDR_QTHR_INIT = 6'h07;
  localparam logic [5:0] ADDR_QTHR      = 6'h08;
  localparam logic [5:0] ADDR_STATUS    = 6'h09;
  localparam logic [5:0] ADDR_DIVTEST   = 6'h0A;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  logic        we_port;
  logic        re_port;
  logic [5:0]  addr_port;
  logic [31:0] wdata_port;

  always_ff @(posedge clk_fs) begin
    we_port    <= bus_we;
    re_port    <= bus_re;
    addr_port  <= bus_addr;
    wdata_port <= bus_wdata;
  end

  // ------------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------------

  logic slip_flag;
  logic write_ctrl;
  logic write_freq;
  logic write_qwin;
  logic write_qtarget;
  logic write_qstep;
  logic write_qthr_init;

  assign phase_write     = we_port && (addr_port == ADDR_PHASE);
  assign divtest         = we_port && (addr_port == ADDR_DIVTEST) && wdata_port[0];
  assign write_ctrl      = we_port && (addr_port == ADDR_CTRL);
  assign write_freq      = we_port && (addr_port == ADDR_FREQ);
  assign write_qwin      = we_port && (addr_port == ADDR_QWIN);
  assign write_qtarget   = we_port && (addr_port == ADDR_QTARGET);
  assign write_qstep     = we_port && (addr_port == ADDR_QSTEP);
  assign write_qthr_init = we_port && (addr_port == ADDR_QTHR_INIT);

  // Control bits, too few to gate
  always_ff @(posedge clk_fs) begin
    if (!rst_n) begin
      blank <= 1'b0;
      qinv  <= 1'b0;
    end else if (write_ctrl) begin
      blank <= wdata_port[0];
      qinv  <= wdata_port[1];
    end
  end

  // ------------------------------------------------------------------------
  // Gated registers
  // ------------------------------------------------------------------------

  // Each gate opens on its register's write and in reset, so the
  // synchronous reset still reaches the register.
  logic clk_freq_low_gated;
  logic clk_freq_high_gated;
  logic clk_phase_low_gated;
  logic clk_phase_high_gated;
  logic clk_qwin_gated;
  logic clk_qtarget_gated;
  logic clk_qstep_gated;
  logic clk_qthr_init_gated;

  clock_gate u_cg_freq_low (
    .clk_in      (clk_fs),
    .enable      (write_freq || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_freq_low_gated)
  );

  clock_gate u_cg_freq_high (
    .clk_in      (clk_fs),
    .enable      (write_freq || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_freq_high_gated)
  );

  clock_gate u_cg_phase_low (
    .clk_in      (clk_fs),
    .enable      (phase_write || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_phase_low_gated)
  );

  clock_gate u_cg_phase_high (
    .clk_in      (clk_fs),
    .enable      (phase_write || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_phase_high_gated)
  );

  clock_gate u_cg_qwin (
    .clk_in      (clk_fs),
    .enable      (write_qwin || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_qwin_gated)
  );

  clock_gate u_cg_qtarget (
    .clk_in      (clk_fs),
    .enable      (write_qtarget || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_qtarget_gated)
  );

  clock_gate u_cg_qstep (
    .clk_in      (clk_fs),
    .enable      (write_qstep || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_qstep_gated)
  );

  clock_gate u_cg_qthr_init (
    .clk_in      (clk_fs),
    .enable      (write_qthr_init || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_qthr_init_gated)
  );

  always_ff @(posedge clk_freq_low_gated) begin
    if (!rst_n) begin
      freq_pending[15:0] <= 16'd0;
    end else if (write_freq) begin
      freq_pending[15:0] <= wdata_port[15:0];
    end
  end

  always_ff @(posedge clk_freq_high_gated) begin
    if (!rst_n) begin
      freq_pending[31:16] <= 16'd0;
    end else if (write_freq) begin
      freq_pending[31:16] <= wdata_port[31:16];
    end
  end

  always_ff @(posedge clk_phase_low_gated) begin
    if (!rst_n) begin
      phase_pending[15:0] <= 16'd0;
    end else if (phase_write) begin
      phase_pending[15:0] <= wdata_port[15:0];
    end
  end

  always_ff @(posedge clk_phase_high_gated) begin
    if (!rst_n) begin
      phase_pending[31:16] <= 16'd0;
    end else if (phase_write) begin
      phase_pending[31:16] <= wdata_port[31:16];
    end
  end

  always_ff @(posedge clk_qwin_gated) begin
    if (!rst_n) begin
      qwin <= 12'h100;
    end else if (write_qwin) begin
      qwin <= wdata_port[11:0];
    end
  end

  always_ff @(posedge clk_qtarget_gated) begin
    if (!rst_n) begin
      qtarget <= 13'h100;
    end else if (write_qtarget) begin
      qtarget <= wdata_port[12:0];
    end
  end

  always_ff @(posedge clk_qstep_gated) begin
    if (!rst_n) begin
      qstep <= 8'h10;
    end else if (write_qstep) begin
      qstep <= wdata_port[7:0];
    end
  end

  always_ff @(posedge clk_qthr_init_gated) begin
    if (!rst_n) begin
      qthr_init <= 18'h400;
    end else if (write_qthr_init) begin
      qthr_init <= wdata_port[17:0];
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  // A slip reported in the cycle of a clearing write keeps the bit set
  always_ff @(posedge clk_fs) begin
    if (!rst_n) begin
      slip_flag <= 1'b0;
    end else if (slip) begin
      slip_flag <= 1'b1;
    end else if (we_port && addr_port == ADDR_STATUS && wdata_port[0]) begin
      slip_flag <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Read-back
  // ------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (addr_port)
      ADDR_CTRL:      read_value = {30'd0, qinv, blank};
      ADDR_FREQ:      read_value = freq_pending;
      ADDR_PHASE:     read_value = phase_pending;
      ADDR_NCO_STAT:  read_value = {31'd0, armed};
      ADDR_QWIN:      read_value = {20'd0, qwin};
      ADDR_QTARGET:   read_value = {19'd0, qtarget};
      ADDR_QSTEP:     read_value = {24'd0, qstep};
      ADDR_QTHR_INIT: read_value = {14'd0, qthr_init};
      ADDR_QTHR:      read_value = {14'd0, threshold};
      ADDR_STATUS:    read_value = {31'd0, slip_flag};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_fs) begin
    if (!rst_n) begin
      bus_rdata <= 32'd0;
    end else if (re_port) begin
      bus_rdata <= read_value;
    end
  end

endmodule
