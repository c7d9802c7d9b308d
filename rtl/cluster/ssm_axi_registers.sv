module ssm_axi_registers
  import ssm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready_enable,

  input  logic               axil_awvalid,
  output logic               axil_awready,
  input  logic [11:0]        axil_awaddr,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  output logic               axil_bvalid,
  input  logic               axil_bready,
  output logic [1:0]         axil_bresp,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  input  logic [11:0]        axil_araddr,
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,

  input  logic               core_active,
  input  logic [15:0]        error_flags,
  input  logic [TILES-1:0]   busy,
  input  logic [31:0]        beat_count,
  input  logic [31:0]        cycle_count,

  output logic               count_enable,
  output logic               clock_gate_enable,
  output logic               count_clear_request,
  output logic [15:0]        error_clear_request,
  output logic               axi_phase
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_COUNT_CLEAR = 10'd2;
  localparam logic [9:0] WORD_ERROR = 10'd3;
  localparam logic [9:0] WORD_BUSY = 10'd4;
  localparam logic [9:0] WORD_BEAT_COUNT = 10'd5;
  localparam logic [9:0] WORD_CYCLE_COUNT = 10'd6;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h5353, 8'(LANES), 8'(TILES)};

  logic [1:0]  ctrl;
  logic        address_held;
  logic [11:0] address;
  logic        data_held;
  logic [31:0] data;
  logic [3:0]  strobe;

  logic        address_taken;
  logic        data_taken;
  logic        write_go;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_response_next;

  logic        read_go;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_response_next;

  assign count_enable = ctrl[0];
  assign clock_gate_enable = ctrl[1];

  // write channels
  assign address_taken = axil_awvalid & axil_awready;
  assign data_taken = axil_wvalid & axil_wready;

  // the write acts at the edge that completes its address and data, so a later read sees it
  assign write_go = (address_held | address_taken) & (data_held | data_taken);
  assign write_word = address_held ? address[11:2] : axil_awaddr[11:2];
  assign write_data = data_held ? data : axil_wdata;
  assign write_strobe = data_held ? strobe : axil_wstrb;

  assign address_held_next = ~write_go & (address_held | address_taken);
  assign data_held_next = ~write_go & (data_held | data_taken);
  assign write_response_next = write_go | (axil_bvalid & ~axil_bready);

  // one write at a time, so the response slot is free whenever address and data complete
  always_ff @(posedge clk) begin
    axil_awready <= ready_enable & ~address_held_next & ~write_response_next;
    axil_wready <= ready_enable & ~data_held_next & ~write_response_next;
  end

  always_ff @(posedge clk) begin
    if (!address_held) begin
      address <= axil_awaddr;
    end
    if (!data_held) begin
      data <= axil_wdata;
      strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESPONSE_OKAY;
      ctrl <= 2'b10;
      count_clear_request <= 1'b0;
      error_clear_request <= '0;
      axi_phase <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axil_bvalid <= write_response_next;
      axi_phase <= ~axi_phase;

      if (write_go) begin
        axil_bresp <= (write_word > WORD_CYCLE_COUNT) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end

      if (write_go && write_word == WORD_CTRL && write_strobe[0]) begin
        ctrl <= write_data[1:0];
      end

      // clear requests last one axi_clk cycle
      count_clear_request <= write_go && write_word == WORD_COUNT_CLEAR && write_strobe[0] && write_data[0];
      if (write_go && write_word == WORD_ERROR) begin
        error_clear_request <= write_data[15:0] & {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
      end else begin
        error_clear_request <= '0;
      end
    end
  end

  // read channel
  assign read_go = axil_arvalid & axil_arready;
  assign read_word = axil_araddr[11:2];
  assign read_response_next = read_go | (axil_rvalid & ~axil_rready);

  always_ff @(posedge clk) begin
    axil_arready <= ready_enable & ~read_response_next;
  end

  // core registers read as their reset values while the core is in reset
  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'd0, ctrl};
      WORD_ERROR: read_value = core_active ? {16'd0, error_flags} : '0;
      WORD_BUSY: read_value = core_active ? {24'd0, busy} : '0;
      WORD_BEAT_COUNT: read_value = core_active ? beat_count : '0;
      WORD_CYCLE_COUNT: read_value = core_active ? cycle_count : '0;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end else begin
      axil_rvalid <= read_response_next;
      if (read_go) begin
        axil_rdata <= read_value;
        axil_rresp <= (read_word > WORD_CYCLE_COUNT) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

endmodule
