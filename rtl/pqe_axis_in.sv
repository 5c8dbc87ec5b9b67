// ============================================================================
// pqe_axis_in.sv : AXI4-Stream input skid buffer
// ============================================================================

module pqe_axis_in (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] s_tdata,
  input  logic        s_tuser,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  output logic        s_tready,

  input  logic        hold_sof,
  input  logic        stall,
  input  logic [1:0]  limit,
  input  logic        purge,
  input  logic        one_left,

  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_user,
  output logic        head_last,
  input  logic        head_pop
);

  logic [33:0] head_q;
  logic [33:0] spare_q;
  logic [1:0]  count_q;
  logic        ready_q;

  logic        take;
  logic        keep_spare;
  logic [1:0]  count_next;
  logic        head_from_spare;
  logic        head_load;
  logic        spare_load;
  logic        peek_ok;
  logic        room_ok;
  logic        ready_next;

  // --------------------------------------------------------------------------
  // Two-entry buffer
  // --------------------------------------------------------------------------
  // A purge drops the beats of an ended frame. With one_left the frame has
  // one beat left, so a second entry is the next frame's first beat and moves
  // to the head. A beat taken in the same cycle is kept.
  assign take            = s_tvalid & ready_q;
  assign keep_spare      = purge & one_left & (count_q == 2'd2);
  assign count_next      = purge ? {1'b0, keep_spare} + {1'b0, take}
                                 : count_q + {1'b0, take} - {1'b0, head_pop};
  assign head_from_spare = purge ? keep_spare : count_q == 2'd2;
  assign head_load       = purge ? keep_spare | take
                                 : (count_q == 2'd2) ? head_pop : take & ((count_q == 2'd0) | head_pop);
  assign spare_load      = purge ? keep_spare & take : take & (count_q == 2'd1) & ~head_pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= head_from_spare ? spare_q : {s_tlast, s_tuser, s_tdata};
    end
    if (spare_load) begin
      spare_q <= {s_tlast, s_tuser, s_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data  = head_q[31:0];
  assign head_user  = head_q[32];
  assign head_last  = head_q[33];

  // --------------------------------------------------------------------------
  // Registered ready
  // --------------------------------------------------------------------------
  // While start beats are held, a beat is taken only in the cycle after it was
  // seen without TUSER and left waiting, because AXI4-Stream keeps a waiting
  // beat unchanged. Such beats are taken at most every second cycle. limit is
  // the number of frame beats not yet popped (3 stands for more).
  assign peek_ok    = s_tvalid & ~s_tuser & ~take;
  assign room_ok    = (count_next != 2'd2) & ({1'b0, count_q} + {2'b0, take} < {1'b0, limit});
  assign ready_next = ~stall & room_ok & (~hold_sof | peek_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign s_tready = ready_q & ~rst;

endmodule
