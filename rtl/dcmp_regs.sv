// ============================================================================
// dcmp_regs.sv
// Register port, clock crossing, control and status
// ============================================================================

module dcmp_regs (
  input  logic            clk_reg,
  input  logic            rst_reg_n,
  input  logic            rst_core_pin_n,
  input  logic            reg_req,
  output logic            reg_ack,
  input  logic            reg_we,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            rst_reg_pin_n,
  input  logic            scan_en,
  input  logic            event_dropped,
  input  logic            event_header_error,
  input  logic            event_frame_error,
  input  logic            event_commit,
  input  logic            event_chunk_out,
  input  logic            chunk_open,
  input  logic [7:0]      tile_done,
  input  logic [7:0][2:0] tile_error,
  output logic            pause
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_REG_STATUS = 8'h01;
  localparam logic [7:0]  ADDR_CTRL       = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h05;
  localparam logic [7:0]  ADDR_CLEAR      = 8'h06;
  localparam logic [7:0]  ADDR_CHUNKS_IN  = 8'h08;
  localparam logic [7:0]  ADDR_CHUNKS_OUT = 8'h09;
  localparam logic [7:0]  ADDR_DROPPED    = 8'h0A;
  localparam logic [7:0]  ADDR_ERRORS     = 8'h0B;
  localparam logic [31:0] ID_VALUE        = 32'h4443_0801;

  // The core-domain registers load their own copy of the reset's last stage
  // from the synchronizer in the middle of the spine (R24: -219.7 ps with one
  // register for the whole top).
  logic rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  // ==========================================================================
  // Register domain
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    CORE = 2'd1,
    HOLD = 2'd2
  } port_state_t;

  port_state_t state;
  port_state_t state_next;
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [4:0]  wdata_q;
  logic        port_clk;
  logic        cross_request;
  logic        cross_request_next;
  logic        cross_write;
  logic [7:0]  cross_address;
  logic [4:0]  cross_wdata;
  logic        cross_clk;
  logic        cross_ack_sync;
  logic        link_fresh_sync;
  logic        link_down;
  logic        link_toggle;
  logic        core_address;
  logic [31:0] local_value;
  logic [31:0] core_value;
  logic        issue;
  logic        ack_next;
  logic [31:0] rdata_next;
  logic        rdata_load;
  logic        rdata_clk;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  dcmp_clock_gate u_port_gate (
    .clk       (clk_reg),
    .enable    (reg_req | ~rst_reg_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // CTRL and CLEAR use the five low bits of a write
  logic [26:0] unused_wdata;

  assign unused_wdata = reg_wdata[31:5];

  always_ff @(posedge port_clk) begin
    write_q   <= reg_we;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata[4:0];
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the core domain
  // --------------------------------------------------------------------------

  logic core_ack;
  logic link_fresh;

  dcmp_sync u_ack_sync (
    .clk      (clk_reg),
    .data_in  (core_ack),
    .data_out (cross_ack_sync)
  );

  dcmp_sync u_fresh_sync (
    .clk      (clk_reg),
    .data_in  (link_fresh),
    .data_out (link_fresh_sync)
  );

  // --------------------------------------------------------------------------
  // Link to the core domain
  // --------------------------------------------------------------------------

  // The core pin counts as well as the core's flag, because the flag is not
  // driven until clk_core has run through the core reset.
  assign link_down = link_fresh_sync | ~rst_core_pin_n;

  // The toggle keeps changing while the link is down. The core clears its
  // flag on a change that it sees after its own reset, so a toggle from
  // before that reset never brings the link up.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      link_toggle <= 1'b0;
    end else if (link_down) begin
      link_toggle <= ~link_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  always_comb begin
    case (address_q)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_CLEAR,
      ADDR_CHUNKS_IN,
      ADDR_CHUNKS_OUT,
      ADDR_DROPPED,
      ADDR_ERRORS:     core_address = 1'b1;
      default:         core_address = 1'b0;
    endcase
  end

  always_comb begin
    case (address_q)
      ADDR_ID:         local_value = ID_VALUE;
      ADDR_REG_STATUS: local_value = {31'd0, link_down};
      default:         local_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  always_comb begin
    state_next         = state;
    ack_next           = reg_ack;
    rdata_next         = reg_rdata;
    rdata_load         = 1'b0;
    cross_request_next = cross_request;
    issue              = 1'b0;
    case (state)
      IDLE: begin
        if (request_q) begin
          if (!core_address) begin
            state_next = HOLD;
            ack_next   = 1'b1;
            rdata_next = write_q ? 32'd0 : local_value;
            rdata_load = 1'b1;
          end else if (!link_down && !cross_ack_sync) begin
            state_next         = CORE;
            cross_request_next = 1'b1;
            issue              = 1'b1;
          end
        end
      end
      CORE: begin
        // The request stays up across a core reset. The core then serves it
        // once the link is up, or acknowledges it again if it served it
        // before the reset.
        if (cross_ack_sync) begin
          state_next         = HOLD;
          ack_next           = 1'b1;
          rdata_next         = cross_write ? 32'd0 : core_value;
          rdata_load         = 1'b1;
          cross_request_next = 1'b0;
        end
      end
      default: begin
        if (!request_q) begin
          state_next = IDLE;
          ack_next   = 1'b0;
          rdata_next = 32'd0;
          rdata_load = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state         <= IDLE;
      reg_ack       <= 1'b0;
      cross_request <= 1'b0;
    end else begin
      state         <= state_next;
      reg_ack       <= ack_next;
      cross_request <= cross_request_next;
    end
  end

  dcmp_clock_gate u_rdata_gate (
    .clk       (clk_reg),
    .enable    (rdata_load | ~rst_reg_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // The request fields keep their value through a register reset, since the
  // core may sample them until it sees the request fall. The gate stays shut.
  dcmp_clock_gate u_cross_gate (
    .clk       (clk_reg),
    .enable    (issue & rst_reg_n),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_write   <= write_q;
    cross_address <= address_q;
    cross_wdata   <= wdata_q;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic             request_sync;
  logic             toggle_sync;
  logic             toggle_base;
  logic             link_closed;
  logic             served;
  logic             access;
  logic             write_access;
  logic [31:0]      read_value;
  logic             value_clk;
  logic             dropped_q;
  logic             header_error_q;
  logic             frame_error_q;
  logic             commit_q;
  logic             chunk_out_q;
  logic             chunk_open_q;
  logic [7:0]       done_q;
  logic [7:0][2:0]  error_q;
  logic [4:0]       status;
  logic [4:0]       status_set;
  logic [4:0]       status_clear;
  logic [2:0]       tile_errors;
  logic [2:0]       in_flight;
  logic             busy;
  logic             flagged;
  logic [31:0]      chunks_in;
  logic [31:0]      chunks_out;
  logic [31:0]      dropped;
  logic [31:0]      errors;

  // --------------------------------------------------------------------------
  // Access on the request edge
  // --------------------------------------------------------------------------

  dcmp_sync u_request_sync (
    .clk      (clk),
    .data_in  (cross_request),
    .data_out (request_sync)
  );

  dcmp_sync u_toggle_sync (
    .clk      (clk),
    .data_in  (link_toggle),
    .data_out (toggle_sync)
  );

  // Link flag
  // The flag is set while either domain is in reset, and the toggle is
  // sampled then. It clears on the first change after both resets end. The
  // register reset holds the request low until its pin rises, so a request
  // seen after that was raised by the register side.
  assign link_closed = ~rst_n | ~rst_reg_pin_n;

  always_ff @(posedge clk) begin
    if (link_closed) begin
      link_fresh  <= 1'b1;
      toggle_base <= toggle_sync;
    end else if (toggle_sync != toggle_base) begin
      link_fresh <= 1'b0;
    end
  end

  // The served flag has no reset, so that a request that the core served
  // just before its own reset is acknowledged again after it and never
  // served twice. It clears once the request falls.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      served <= 1'b0;
    end else if (access) begin
      served <= 1'b1;
    end
  end

  assign access       = request_sync & ~core_ack & ~served & ~link_fresh & rst_n;
  assign write_access = access & cross_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access | (request_sync & served & ~link_fresh)) begin
      core_ack <= 1'b1;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  always_comb begin
    case (cross_address)
      ADDR_CTRL:       read_value = {31'd0, pause};
      ADDR_STATUS:     read_value = {23'd0, busy, 3'd0, status};
      ADDR_CHUNKS_IN:  read_value = chunks_in;
      ADDR_CHUNKS_OUT: read_value = chunks_out;
      ADDR_DROPPED:    read_value = dropped;
      ADDR_ERRORS:     read_value = errors;
      default:         read_value = 32'd0;
    endcase
  end

  // The read value has no reset and loads only when a request is served, so
  // it holds still while the register side may still take it after a core
  // reset.
  dcmp_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    core_value <= read_value;
  end

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q      <= 1'b0;
      header_error_q <= 1'b0;
      frame_error_q  <= 1'b0;
      commit_q       <= 1'b0;
      chunk_out_q    <= 1'b0;
      chunk_open_q   <= 1'b0;
      done_q         <= '0;
      error_q        <= '0;
    end else begin
      dropped_q      <= event_dropped;
      header_error_q <= event_header_error;
      frame_error_q  <= event_frame_error;
      commit_q       <= event_commit;
      chunk_out_q    <= event_chunk_out;
      chunk_open_q   <= chunk_open;
      done_q         <= tile_done;
      error_q        <= tile_error;
    end
  end

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  always_comb begin
    tile_errors = 3'd0;
    for (int tile = 0; tile < 8; tile++) begin
      tile_errors = tile_errors | error_q[tile];
    end
  end

  assign status_set   = {tile_errors, frame_error_q, header_error_q};
  assign status_clear = (write_access && cross_address == ADDR_CLEAR) ? cross_wdata[4:0] : 5'd0;
  // commit_q fills the cycle between the chunk's close and its count
  assign busy         = chunk_open_q | commit_q | (in_flight != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause     <= 1'b0;
      status    <= 5'd0;
      in_flight <= 3'd0;
    end else begin
      if (write_access && cross_address == ADDR_CTRL) begin
        pause <= cross_wdata[0];
      end
      status    <= (status & ~status_clear) | status_set;
      in_flight <= in_flight + {2'd0, commit_q} - {2'd0, chunk_out_q};
    end
  end

  // --------------------------------------------------------------------------
  // Flagged chunks
  // --------------------------------------------------------------------------

  // Tiles finish a chunk at different times but in chunk order, and credits
  // keep them within three chunks of each other, so four slots suffice.
  logic [7:0][1:0] done_slot;
  logic [3:0][7:0] slot_done;
  logic [3:0][7:0] slot_done_next;
  logic [3:0]      slot_flag;
  logic [3:0]      slot_flag_next;
  logic [3:0]      slot_complete;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    assign slot_complete[slot] = &slot_done[slot];
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_done_next[slot] = slot_complete[slot] ? 8'd0 : slot_done[slot];
      slot_flag_next[slot] = slot_complete[slot] ? 1'b0 : slot_flag[slot];
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (done_q[tile]) begin
        slot_done_next[done_slot[tile]][tile] = 1'b1;
        slot_flag_next[done_slot[tile]]       = slot_flag_next[done_slot[tile]] | (|error_q[tile]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_slot <= '0;
      slot_done <= '0;
      slot_flag <= '0;
      flagged   <= 1'b0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        done_slot[tile] <= done_slot[tile] + {1'b0, done_q[tile]};
      end
      slot_done <= slot_done_next;
      slot_flag <= slot_flag_next;
      flagged   <= |(slot_complete & slot_flag);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [3:0]      count_enable;
  logic [3:0][1:0] count_step;
  logic [3:0]      count_clk;

  assign count_step[0] = {1'b0, commit_q};
  assign count_step[1] = {1'b0, chunk_out_q};
  assign count_step[2] = {1'b0, dropped_q};
  assign count_step[3] = {1'b0, frame_error_q} + {1'b0, flagged};

  for (genvar counter = 0; counter < 4; counter++) begin : gen_counter_gate
    assign count_enable[counter] = (count_step[counter] != 2'd0) | ~rst_n;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_enable[counter]),
      .scan_en   (scan_en),
      .gated_clk (count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!rst_n) begin
      chunks_in <= 32'd0;
    end else begin
      chunks_in <= chunks_in + {30'd0, count_step[0]};
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n) begin
      chunks_out <= 32'd0;
    end else begin
      chunks_out <= chunks_out + {30'd0, count_step[1]};
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n) begin
      dropped <= 32'd0;
    end else begin
      dropped <= dropped + {30'd0, count_step[2]};
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (!rst_n) begin
      errors <= 32'd0;
    end else begin
      errors <= errors + {30'd0, count_step[3]};
    end
  end

endmodule
