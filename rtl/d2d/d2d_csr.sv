module d2d_csr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [63:0] cfg_lane_en,
  output logic [7:0]  cfg_replay_limit,
  output logic [15:0] cfg_replay_timer,
  output logic [3:0]  cfg_loss_limit,
  output logic        ctrl_retrain,
  input  logic        hold_counters,
  output logic        hold_counters_next,

  input  logic [10:0] status,
  input  logic [2:0]  count_corrected,
  input  logic [2:0]  count_uncorrectable,
  input  logic [2:0]  count_crc,
  input  logic        count_nak,
  input  logic        count_rewind,
  input  logic        count_retrain,
  input  logic        count_state_loss,
  input  logic [3:0]  count_bytes
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_LANE_EN_LO = 10'h001;
  localparam logic [9:0] WORD_LANE_EN_HI = 10'h002;
  localparam logic [9:0] WORD_REPLAY = 10'h003;
  localparam logic [9:0] WORD_LOCK = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_COUNTER = 10'h008;
  localparam int COUNTERS = 8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_OFFER,
    WRITE_APPLY,
    WRITE_RESPONSE,
    READ_OFFER,
    READ_FETCH,
    READ_RESPONSE
  } access_t;

  access_t access;
  logic        core_up;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        access_error;
  logic        reset_seen;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        write_seen;
  logic        write_strobe;

  logic [31:0] lane_en_lo;
  logic [31:0] lane_en_hi;
  logic [7:0]  replay_limit;
  logic [15:0] replay_timer;
  logic [3:0]  loss_limit;
  logic [31:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS - 1];
  logic [3:0]  bytes_increment;
  logic        ctrl_offered;
  logic        clear_offered;
  logic        ctrl_write;
  logic        hold_next;
  logic        clear_all;

  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return address[1:0] == 2'b00 && (word <= WORD_STATUS || (word >= WORD_COUNTER && word < WORD_COUNTER + 10'(COUNTERS)));
  endfunction

  // axi side
  // ready comes from a copy of the core reset in the axi domain, so that no core-clock path
  // reaches an axi output
  always_ff @(posedge axi_clk) begin
    core_up <= core_rst_n;
  end

  assign s_axi_awready = access == WRITE_OFFER && core_up;
  assign s_axi_wready = access == WRITE_OFFER && core_up;
  assign s_axi_arready = access == READ_OFFER && core_up;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      access <= IDLE;
      write_pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      access_error <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      if (access != IDLE && !core_rst_n)
        reset_seen <= 1'b1;

      case (access)
        IDLE: begin
          reset_seen <= 1'b0;
          if (core_up && s_axi_awvalid && s_axi_wvalid)
            access <= WRITE_OFFER;
          else if (core_up && s_axi_arvalid)
            access <= READ_OFFER;
        end

        WRITE_OFFER: begin
          if (core_up && s_axi_awvalid && s_axi_wvalid) begin
            write_word <= s_axi_awaddr[11:2];
            write_data <= s_axi_wdata;
            write_strb <= s_axi_wstrb;
            ctrl_offered <= s_axi_awaddr[5:2] == WORD_CTRL[3:0] && s_axi_wstrb[0];
            clear_offered <= s_axi_awaddr[5:2] == WORD_CTRL[3:0] && s_axi_wstrb[0] && s_axi_wdata[3];
            access_error <= !mapped(s_axi_awaddr);
            write_pending <= mapped(s_axi_awaddr);
            access <= WRITE_APPLY;
          end else begin
            access <= IDLE;
          end
        end

        WRITE_APPLY: begin
          write_pending <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= (access_error || reset_seen || !core_rst_n) ? RESP_SLVERR : RESP_OKAY;
          access <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            access <= IDLE;
          end
        end

        READ_OFFER: begin
          if (core_up && s_axi_arvalid) begin
            read_word <= s_axi_araddr[11:2];
            access_error <= !mapped(s_axi_araddr);
            access <= READ_FETCH;
          end else begin
            access <= IDLE;
          end
        end

        READ_FETCH: begin
          s_axi_rvalid <= 1'b1;
          if (access_error || reset_seen || !core_rst_n) begin
            s_axi_rdata <= '0;
            s_axi_rresp <= RESP_SLVERR;
          end else begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= RESP_OKAY;
          end
          access <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            access <= IDLE;
          end
        end

        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

  // read mux on the core registers
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CTRL: read_value = {29'h0, hold_counters, 2'b00};
      WORD_LANE_EN_LO: read_value = lane_en_lo;
      WORD_LANE_EN_HI: read_value = lane_en_hi;
      WORD_REPLAY: read_value = {replay_timer, 8'h00, replay_limit};
      WORD_LOCK: read_value = {28'h0, loss_limit};
      WORD_STATUS: read_value = {21'h0, status};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_word == WORD_COUNTER + 10'(i))
            read_value = counter[i];
        end
      end
    endcase
  end

  // core side
  // an accepted write is held for one axi cycle and is applied in its first core cycle only.
  // the divider's phase pulse at an edge of the axi reset can stretch that axi cycle to three
  // core cycles, so the first one is found from a core copy of write_pending, not from the phase
  always_ff @(posedge core_clk) begin
    write_seen <= write_pending;
  end

  assign write_strobe = write_pending && !write_seen;

  // CTRL: retrain [1], hold_counters [2] and clear_counters [3] are written with byte
  // strobe 0; clear_counters is not stored and reads 0. the low word bits of a write of CTRL
  // are decoded as it is offered and the high ones with the strobe, as for a counter's own
  // clear, since the counters' clears leave no time for a whole decode of write_word
  assign ctrl_write = write_strobe && write_word[9:4] == 6'd0 && ctrl_offered;
  assign clear_all = write_strobe && write_word[9:4] == 6'd0 && clear_offered;
  assign hold_next = ctrl_write ? write_data[2] : hold_counters;
  assign hold_counters_next = core_rst_n && hold_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_en_lo <= 32'hFFFF_FFFF;
      lane_en_hi <= 32'hFFFF_FFFF;
      replay_limit <= 8'h08;
      replay_timer <= 16'h0200;
      loss_limit <= 4'h4;
      ctrl_retrain <= 1'b0;
    end else begin
      ctrl_retrain <= write_strobe && write_word == WORD_CTRL && write_strb[0] && write_data[1];

      for (int b = 0; b < 4; b++) begin
        if (write_strobe && write_word == WORD_LANE_EN_LO && write_strb[b])
          lane_en_lo[8*b +: 8] <= write_data[8*b +: 8];
        if (write_strobe && write_word == WORD_LANE_EN_HI && write_strb[b])
          lane_en_hi[8*b +: 8] <= write_data[8*b +: 8];
      end

      if (write_strobe && write_word == WORD_REPLAY) begin
        if (write_strb[0])
          replay_limit <= write_data[7:0];
        if (write_strb[2])
          replay_timer[7:0] <= write_data[23:16];
        if (write_strb[3])
          replay_timer[15:8] <= write_data[31:24];
      end

      if (write_strobe && write_word == WORD_LOCK && write_strb[0])
        loss_limit <= write_data[3:0];
    end
  end

  // error counters
  // a counter takes each increment one cycle after it is registered here, so an increment
  // is dropped as it is registered when hold_counters will be 1 in the cycle that takes it;
  // the counters then see no event in a held cycle, their clears included
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || hold_next) begin
      for (int i = 0; i < COUNTERS - 1; i++)
        increment[i] <= 3'd0;
      bytes_increment <= 4'd0;
    end else begin
      increment[0] <= count_corrected;
      increment[1] <= count_uncorrectable;
      increment[2] <= count_crc;
      increment[3] <= {2'b00, count_nak};
      increment[4] <= {2'b00, count_rewind};
      increment[5] <= {2'b00, count_retrain};
      increment[6] <= {2'b00, count_state_loss};
      bytes_increment <= count_bytes;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic [3:0]  step;
    logic [32:0] sum;

    // the last counter takes corrected bytes, up to 8 a slot
    if (i == COUNTERS - 1) begin : g_bytes
      assign step = bytes_increment;
    end else begin : g_codewords
      assign step = {1'b0, increment[i]};
    end

    assign clear = (write_strobe && write_word == WORD_COUNTER + 10'(i)) || clear_all;
    assign sum = {1'b0, counter[i]} + {29'd0, step};

    // an increment in the cycle of a clear is kept; a held cycle has none
    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        counter[i] <= '0;
      else if (clear)
        counter[i] <= {28'd0, step};
      else if (sum[32])
        counter[i] <= 32'hFFFF_FFFF;
      else
        counter[i] <= sum[31:0];
    end
  end

  assign cfg_lane_en = {lane_en_hi, lane_en_lo};
  assign cfg_replay_limit = replay_limit;
  assign cfg_replay_timer = replay_timer;
  assign cfg_loss_limit = (loss_limit == 4'h0) ? 4'h1 : loss_limit;

endmodule
