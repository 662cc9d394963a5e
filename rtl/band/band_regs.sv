// ===========================================================================
// band_regs.sv : band registers on the clk_fs register bus
// ===========================================================================

module band_regs (
  input  logic        clk_fs,
  input  logic        rst_n,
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

  assign phase_write = we_port && (addr_port == ADDR_PHASE);
  assign divtest     = we_port && (addr_port == ADDR_DIVTEST) && wdata_port[0];

  always_ff @(posedge clk_fs) begin
    if (!rst_n) begin
      blank         <= 1'b0;
      qinv          <= 1'b0;
      freq_pending  <= 32'd0;
      phase_pending <= 32'd0;
      qwin          <= 12'h100;
      qtarget       <= 13'h100;
      qstep         <= 8'h10;
      qthr_init     <= 18'h400;
    end else if (we_port) begin
      case (addr_port)
        ADDR_CTRL: begin
          blank <= wdata_port[0];
          qinv  <= wdata_port[1];
        end
        ADDR_FREQ:      freq_pending  <= wdata_port;
        ADDR_PHASE:     phase_pending <= wdata_port;
        ADDR_QWIN:      qwin          <= wdata_port[11:0];
        ADDR_QTARGET:   qtarget       <= wdata_port[12:0];
        ADDR_QSTEP:     qstep         <= wdata_port[7:0];
        ADDR_QTHR_INIT: qthr_init     <= wdata_port[17:0];
        default:        ;
      endcase
    end
  end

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
