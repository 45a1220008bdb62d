// generated from rtl/apb_regs.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module apb_regs_a94c277 (
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        datapath_ready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [63:0] roots,
  output logic [4:0]  window,
  output logic [15:0] threshold,
  output logic [7:0]  srs_length,
  output logic [15:0] srs_keep,
  output logic        commit_start,
  output logic [4:0]  commit_first_tag,
  input  logic        commit_busy,
  input  logic        config_loaded,
  output logic        count_request,
  output logic [3:0]  count_select,
  input  logic        count_ack,
  input  logic [15:0] count_value
);

  localparam logic [31:0] IDENTIFICATION = 32'h554C_4301;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_COMMIT,
    WAIT_COUNT
  } state_t;

  state_t      state;
  logic        start;
  logic        complete;
  logic        count_ack_pclk;
  logic [31:0] read_value;
  logic        is_count;
  logic [3:0]  count_index;
  logic        is_readable;
  logic        is_writable;
  logic        refused;
  logic [31:0] write_mask;
  logic [31:0] roots_lo;
  logic [31:0] roots_hi;

  // Responses come from registers, so an access is decoded in its setup
  // phase and completes in its access phase at the earliest. An access
  // already in its access phase when reset ends is taken up the same way.
  // Writes, commits and counter requests wait for the access phase.
  assign start = apb_psel && !apb_pready && state == IDLE;
  assign complete = apb_psel && apb_penable && apb_pready;

  ulc_sync_a94c277 u_count_ack_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (count_ack),
    .q     (count_ack_pclk)
  );

  // byte lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8*lane +: 8] = {8{apb_pstrb[lane]}};
    end
  end

  // counters
  always_comb begin
    is_count = 1'b0;
    count_index = 4'd0;
    if (apb_paddr[11:4] == 8'h04 && apb_paddr[1:0] == 2'b00) begin
      is_count = 1'b1;
      count_index = {2'b00, apb_paddr[3:2]};
    end
    if (apb_paddr[11:4] == 8'h05 && apb_paddr[1:0] == 2'b00) begin
      is_count = 1'b1;
      count_index = {2'b01, apb_paddr[3:2]};
    end
    if (apb_paddr == 12'h060) begin
      is_count = 1'b1;
      count_index = 4'd8;
    end
    if (apb_paddr == 12'h064) begin
      is_count = 1'b1;
      count_index = 4'd9;
    end
  end

  // register map
  always_comb begin
    read_value = 32'd0;
    is_readable = 1'b1;
    is_writable = 1'b1;
    case (apb_paddr)
      12'h000: begin
        read_value = IDENTIFICATION;
        is_writable = 1'b0;
      end
      12'h004: begin
        read_value = {29'd0, config_loaded, !datapath_ready, commit_busy};
        is_writable = 1'b0;
      end
      12'h010: read_value = roots_lo;
      12'h014: read_value = roots_hi;
      12'h018: read_value = {27'd0, window};
      12'h01C: read_value = {16'd0, threshold};
      12'h020: read_value = {24'd0, srs_length};
      12'h024: read_value = {16'd0, srs_keep};
      12'h028: read_value = 32'd0;
      default: begin
        is_readable = 1'b0;
        is_writable = 1'b0;
      end
    endcase
  end

  // A write is refused whole if any byte lane that it writes holds a
  // forbidden value.
  always_comb begin
    refused = 1'b0;
    if (apb_paddr == 12'h010 || apb_paddr == 12'h014) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (apb_pstrb[lane] && (apb_pwdata[8*lane +: 8] == 8'd0 || apb_pwdata[8*lane +: 8] > 8'd138)) begin
          refused = 1'b1;
        end
      end
    end
    if (apb_paddr == 12'h020 && apb_pstrb[0]) begin
      if (apb_pwdata[7:0] == 8'd0 || apb_pwdata[7:0] > 8'd170) begin
        refused = 1'b1;
      end
    end
  end

  // access control
  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      count_request <= 1'b0;
      count_select <= 4'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      case (state)
        IDLE: begin
          if (start) begin
            if (apb_pwrite && apb_paddr == 12'h028) begin
              if (!datapath_ready) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
              end else if (commit_busy) begin
                state <= WAIT_COMMIT;
              end else begin
                apb_pready <= 1'b1;
              end
            end else if (!apb_pwrite && is_count) begin
              if (!datapath_ready) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
              end else begin
                state <= WAIT_COUNT;
                count_select <= count_index;
              end
            end else if (apb_pwrite) begin
              apb_pready <= 1'b1;
              apb_pslverr <= !is_writable || refused;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= !is_readable;
              apb_prdata <= read_value;
            end
          end
        end
        WAIT_COMMIT: begin
          if (!datapath_ready) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!commit_busy) begin
            state <= IDLE;
            apb_pready <= 1'b1;
          end
        end
        WAIT_COUNT: begin
          // four-phase handshake with the counters in the clk_core domain
          if (!datapath_ready) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            count_request <= 1'b0;
          end else if (count_request && count_ack_pclk) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_prdata <= {16'd0, count_value};
            count_request <= 1'b0;
          end else if (!count_request && !count_ack_pclk && apb_penable) begin
            count_request <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the commit is taken on the edge that completes its write
  assign commit_start = complete && apb_pwrite && apb_paddr == 12'h028 && !apb_pslverr;
  assign commit_first_tag = apb_pwdata[4:0];

  // configuration registers
  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      roots_lo <= 32'h0403_0201;
      roots_hi <= 32'h0807_0605;
      window <= 5'h1F;
      threshold <= 16'h1000;
      srs_length <= 8'hAA;
      srs_keep <= 16'h0100;
    end else if (complete && apb_pwrite && !apb_pslverr) begin
      case (apb_paddr)
        12'h010: roots_lo <= (roots_lo & ~write_mask) | (apb_pwdata & write_mask);
        12'h014: roots_hi <= (roots_hi & ~write_mask) | (apb_pwdata & write_mask);
        12'h018: begin
          if (apb_pstrb[0]) begin
            window <= apb_pwdata[4:0];
          end
        end
        12'h01C: threshold <= (threshold & ~write_mask[15:0]) | (apb_pwdata[15:0] & write_mask[15:0]);
        12'h020: begin
          if (apb_pstrb[0]) begin
            srs_length <= apb_pwdata[7:0];
          end
        end
        12'h024: srs_keep <= (srs_keep & ~write_mask[15:0]) | (apb_pwdata[15:0] & write_mask[15:0]);
        default: begin
        end
      endcase
    end
  end

  assign roots = {roots_hi, roots_lo};

endmodule
