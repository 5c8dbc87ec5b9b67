// ============================================================================
// pqe_score_out.sv : score record FIFO and AXI4-Stream master
// ============================================================================

module pqe_score_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_clear,
  input  logic        frame_start,

  input  logic        marker_in,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        frame_valid,
  input  logic [23:0] frame_msssim_in,
  input  logic [23:0] frame_detail_in,

  output logic [63:0] score_tdata,
  output logic        score_tlast,
  output logic        score_tvalid,
  input  logic        score_tready,

  output logic        out_space_ok,
  output logic        frame_done,
  output logic [23:0] frame_msssim,
  output logic [23:0] frame_detail
);

  localparam int DEPTH = 16;

  // Room kept for records that the pipeline ahead of the window queue can
  // still complete after the inputs stall: four regions at LANES = 4, the
  // frame record, and one region for the lag of out_space_ok.
  localparam int RESERVE = 6;

  // --------------------------------------------------------------------------
  // Record sources
  // --------------------------------------------------------------------------
  logic        frame_open;
  logic        abort_pending;
  logic        push;
  logic [63:0] push_data;
  logic        push_frame;
  logic        push_abort;
  logic [13:0] frame_number;
  logic [4:0]  occupancy;

  assign push_abort = abort_pending && (occupancy != 5'(DEPTH));
  assign push_frame = (frame_valid && !pipe_clear) || push_abort;
  assign push       = (record_valid && !pipe_clear) || push_frame;

  always_comb begin
    if (push_abort) begin
      push_data = {2'b11, frame_number, 48'd0};
    end else if (frame_valid) begin
      push_data = {2'b10, frame_number, frame_msssim_in, frame_detail_in};
    end else begin
      push_data = record_data;
    end
  end

  // An abort in the cycle of the frame record drops that record and queues
  // the aborted one, so every started frame gets exactly one frame record.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open    <= 1'b0;
      abort_pending <= 1'b0;
      frame_number  <= '0;
      frame_done    <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_open <= 1'b1;
      end else if (push_frame) begin
        frame_open <= 1'b0;
      end
      if (pipe_clear && frame_open && !abort_pending) begin
        abort_pending <= 1'b1;
      end else if (push_abort) begin
        abort_pending <= 1'b0;
      end
      if (push_frame) begin
        frame_number <= frame_number + 14'd1;
      end
      frame_done <= push_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (push_frame) begin
      frame_msssim <= push_data[47:24];
      frame_detail <= push_data[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // FIFO and output register
  // --------------------------------------------------------------------------
  // The output register is the sixteenth entry, so the port is driven from
  // flops.
  logic [63:0] store [DEPTH-1];
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic [3:0]  stored;
  logic        out_valid;
  logic [63:0] out_data;
  logic        take;
  logic        refill;
  logic        bypass;
  logic        store_push;
  logic        store_pop;

  function automatic logic [3:0] advance(input logic [3:0] index);
    advance = (index == 4'(DEPTH - 2)) ? 4'd0 : index + 4'd1;
  endfunction

  assign take       = out_valid && score_tready;
  assign refill     = !out_valid || take;
  assign store_pop  = refill && (stored != '0);
  assign bypass     = push && refill && (stored == '0);
  assign store_push = push && !bypass;
  assign occupancy  = 5'(stored) + 5'(out_valid);

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_index] <= push_data;
    end
    if (store_pop) begin
      out_data <= store[read_index];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index  <= '0;
      write_index <= '0;
      stored      <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (store_push) begin
        write_index <= advance(write_index);
      end
      if (store_pop) begin
        read_index <= advance(read_index);
      end
      stored    <= stored + 4'(store_push) - 4'(store_pop);
      out_valid <= (out_valid && !score_tready) || (stored != '0) || push;
    end
  end

  assign score_tvalid = out_valid && !rst;
  assign score_tdata  = out_data;
  // TLAST is held low between records, so that no control output of the
  // port is unknown after reset while the FIFO words are still unwritten.
  assign score_tlast  = out_valid && out_data[63];

  // --------------------------------------------------------------------------
  // Space check
  // --------------------------------------------------------------------------
  // Markers entering the block are counted until their record is queued.
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst || pipe_clear) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(marker_in) - 5'(push && !push_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_space_ok <= 1'b0;
    end else begin
      out_space_ok <= (6'(occupancy) + 6'(in_flight) + 6'(RESERVE) <= 6'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Overflow check
  // --------------------------------------------------------------------------
  // A record written while all entries are held and none leaves is lost, and
  // the storage count wraps.
`ifndef SYNTHESIS
  a_no_write_when_full : assert property (@(posedge clk) disable iff (rst)
    !(push && (occupancy == 5'(DEPTH)) && !take))
    else $error("pqe_score_out: record written while the FIFO is full");
`endif

endmodule
