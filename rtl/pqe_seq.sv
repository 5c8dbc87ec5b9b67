// ============================================================================
// pqe_seq.sv : frame control, stream checks and line window order
// ============================================================================

module pqe_seq
  import pqe_pkg::*;
#(
  parameter int LANES    = 2,
  parameter int CB_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  settings_t                   cfg,

  input  logic                        cmd_arm,
  input  logic                        cmd_abort,
  input  logic                        out_space_ok,
  input  logic                        frame_done,
  output logic                        frame_armed,
  output logic                        frame_busy,
  output logic                        evt_src_err,
  output logic                        evt_rec_err,
  output logic                        evt_discard,
  output logic                        evt_abort,
  output logic                        pipe_clear,
  output logic                        frame_start,
  output logic                        flush,

  input  logic                        src_valid,
  input  logic                        src_user,
  input  logic                        src_last,
  output logic                        src_pop,
  output logic                        src_hold,
  output logic                        src_stall,
  output logic [1:0]                  src_limit,
  output logic                        src_purge,
  output logic                        src_one_left,

  input  logic                        rec_valid,
  input  logic                        rec_user,
  input  logic                        rec_last,
  output logic                        rec_pop,
  output logic                        rec_hold,
  output logic                        rec_stall,
  output logic [1:0]                  rec_limit,
  output logic                        rec_purge,
  output logic                        rec_one_left,

  output logic                        src_push,
  input  logic                        src_space,
  output logic                        rec_push,
  input  logic                        rec_space,
  output logic                        rec_done,

  input  logic [2:0]                  h_stripe,
  input  logic [2:0]                  geo_stripe,
  output logic                        geo_valid,
  output logic [7:0]                  geo_src_last,
  output logic [7:0]                  geo_rec_last,
  output logic                        geo_first,
  output logic signed [2:0]           geo_offset,
  output logic [15:0]                 geo_frac,
  input  logic [$clog2(CB_DEPTH):0]   col_base,
  input  logic                        col_freed,
  input  logic                        frame_end,

  output logic                        wr_en,
  output logic [6:0]                  wr_addr,
  output logic [1:0]                  wr_slot,
  output logic                        rd_en,
  output logic [6:0]                  rd_addr,
  output logic                        rd_bank,
  output logic [7:0]                  rd_rows,
  output logic [3:0]                  rd_phase
);

  localparam int VCOLS       = (LANES > 2) ? 4 : 2;
  localparam int ENTRY_SHIFT = (VCOLS == 2) ? 1 : 0;
  localparam int CBW         = $clog2(CB_DEPTH);

  // --------------------------------------------------------------------------
  // Frame constants
  // --------------------------------------------------------------------------
  // Registered at reset and at every arm, so that no compare in the stream
  // logic waits for a subtraction on the settings.
  logic [2:0]         last_stripe;
  logic [3:0]         stripes;
  logic [11:0]        src_line_last;
  logic [11:0]        rec_row_last;
  logic [11:0]        window_row_last;
  logic signed [30:0] offset_h;
  logic signed [16:0] offset_v;
  logic               flush_q;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      last_stripe     <= 3'((cfg.src_width - 13'd1) >> 9);
      stripes         <= 4'((cfg.src_width + 13'd511) >> 9);
      src_line_last   <= 12'(cfg.src_height - 13'd1);
      window_row_last <= 12'(cfg.rec_height - 13'd1);
      rec_row_last    <= 12'((cfg.bypass ? cfg.src_height : cfg.rec_height) - 13'd1);
    end
  end

  assign offset_h        = 31'(($signed({13'd0, cfg.step_h}) - 31'sd65536) >>> 1);
  assign offset_v        = 17'(($signed({1'b0, cfg.step_v}) - 19'sd65536) >>> 1);

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ST_IDLE,
    ST_ARMED,
    ST_BUSY,
    ST_ABORT
  } frame_state_t;

  frame_state_t state_q;
  frame_state_t state_next;
  logic         end_seen_q;
  logic         start_seen;
  logic         abort_now;
  logic         frame_ended_q;

  logic         src_bad;
  logic         rec_bad;
  logic         src_drop;
  logic         rec_drop;

  assign start_seen = (state_q == ST_ARMED) & ((src_valid & src_user) | (rec_valid & rec_user));
  assign abort_now  = (state_q == ST_BUSY) & ~end_seen_q & (cmd_abort | src_bad | rec_bad);

  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_IDLE: begin
        if (cmd_arm) begin
          state_next = ST_ARMED;
        end
      end
      ST_ARMED: begin
        if (cmd_abort) begin
          state_next = ST_IDLE;
        end else if (start_seen) begin
          state_next = ST_BUSY;
        end
      end
      ST_BUSY: begin
        if (abort_now) begin
          state_next = ST_ABORT;
        end else if (frame_done) begin
          state_next = ST_IDLE;
        end
      end
      default: begin
        if (frame_done) begin
          state_next = ST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= ST_IDLE;
      flush_q     <= 1'b0;
      pipe_clear  <= 1'b0;
      frame_start <= 1'b0;
      evt_abort   <= 1'b0;
      evt_src_err <= 1'b0;
      evt_rec_err <= 1'b0;
      evt_discard <= 1'b0;
    end else begin
      state_q     <= state_next;
      flush_q     <= ((state_q == ST_IDLE) & cmd_arm) | abort_now;
      pipe_clear  <= abort_now;
      frame_start <= start_seen & ~cmd_abort;
      evt_abort   <= abort_now;
      evt_src_err <= src_bad;
      evt_rec_err <= rec_bad;
      evt_discard <= src_drop | rec_drop;
    end
  end

  // An abort, or an ABORT that disarms, ends the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ended_q <= 1'b0;
    end else begin
      frame_ended_q <= abort_now | ((state_q == ST_ARMED) & cmd_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      end_seen_q <= 1'b0;
    end else if (frame_end) begin
      end_seen_q <= 1'b1;
    end
  end

  assign frame_armed = state_q == ST_ARMED;
  assign frame_busy  = (state_q == ST_BUSY) | (state_q == ST_ABORT);
  assign flush       = flush_q;

  // --------------------------------------------------------------------------
  // Stripe geometry records
  // --------------------------------------------------------------------------
  // One record per stripe, made while the stripe before it streams. Four
  // slots cover every stripe still in use, since the line window writer runs
  // at most two stripes ahead of the horizontal filter. The reconstructed
  // stream can still be discarding the unneeded last rows of a stripe that
  // the filter has left, so a record also waits until that stream has left
  // the stripe whose slot it takes.
  typedef enum logic [2:0] {
    GEN_WAIT,
    GEN_SETUP,
    GEN_MULTIPLY,
    GEN_EDGES,
    GEN_STORE
  } gen_state_t;

  gen_state_t         gen_state_q;
  logic [3:0]         gen_count_q;
  logic signed [30:0] gen_px_q;
  logic signed [30:0] gen_acc_q;
  logic [26:0]        gen_addend_q;
  logic [7:0]         gen_bits_q;
  logic [7:0]         gen_src_last_q;
  logic [10:0]        gen_c0_q;
  logic [10:0]        gen_c1_q;
  logic               gen_first_q;
  logic signed [2:0]  gen_offset_q;

  logic [7:0]         ring_src_last_q [4];
  logic [7:0]         ring_rec_last_q [4];
  logic               ring_first_q    [4];
  logic signed [2:0]  ring_offset_q   [4];
  logic [15:0]        ring_frac_q     [4];

  logic [2:0]         gen_stripe;
  logic               gen_go;
  logic [10:0]        gen_x0;
  logic [10:0]        gen_x1_full;
  logic [10:0]        gen_x1;
  logic signed [14:0] gen_ix_first;
  logic signed [14:0] gen_ix_last;
  logic signed [14:0] gen_tap_first;
  logic [10:0]        gen_c1_full;
  logic [10:0]        gen_c0;
  logic signed [2:0]  gen_offset_full;
  logic               gen_skip;
  logic [29:0]        gen_stride_q;
  logic [3:0]         rec_stripe_q;

  assign gen_stripe  = gen_count_q[2:0];
  assign gen_go      = ((state_q == ST_ARMED) | (state_q == ST_BUSY)) & ~flush_q
                     & (gen_count_q <= {1'b0, last_stripe})
                     & (gen_count_q <= {1'b0, h_stripe} + 4'd3)
                     & (gen_count_q <= rec_stripe_q + 4'd3);
  assign gen_x0      = (gen_stripe == 3'd0) ? 11'd0 : {1'b0, gen_stripe, 7'd0} - 11'd16;
  assign gen_x1_full = {1'b0, gen_stripe, 7'd0} + 11'd128;
  assign gen_x1      = (gen_x1_full < cfg.src_width[12:2]) ? gen_x1_full : cfg.src_width[12:2];

  // Edge columns: c0 from ix(x0) - 1, c1 from ix(x1 - 1) + 3, both on beats
  assign gen_ix_first    = gen_px_q[30:16];
  assign gen_ix_last     = gen_acc_q[30:16];
  assign gen_tap_first   = gen_ix_first - 15'sd1;
  assign gen_c0          = gen_tap_first[14] ? 11'd0 : 11'(gen_tap_first[14:2]);
  assign gen_c1_full     = 11'((gen_ix_last + 15'sd6) >>> 2);
  assign gen_offset_full = gen_tap_first[14] ? gen_tap_first[2:0] : {1'b0, gen_tap_first[1:0]};
  assign gen_skip        = (VCOLS == 2) & ~gen_offset_full[2] & gen_offset_full[1];

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      gen_state_q <= GEN_WAIT;
      gen_count_q <= 4'd0;
      gen_px_q    <= offset_h;
    end else begin
      case (gen_state_q)
        GEN_WAIT: begin
          if (gen_go) begin
            gen_state_q <= GEN_SETUP;
          end
        end
        GEN_SETUP: begin
          gen_state_q <= GEN_MULTIPLY;
        end
        GEN_MULTIPLY: begin
          if (gen_bits_q[7:1] == 7'd0) begin
            gen_state_q <= GEN_EDGES;
          end
        end
        GEN_EDGES: begin
          gen_state_q <= GEN_STORE;
        end
        default: begin
          gen_state_q <= GEN_WAIT;
          gen_count_q <= gen_count_q + 4'd1;
          gen_px_q    <= gen_px_q + 31'(gen_stride_q);
        end
      endcase
    end
  end

  // px(x1 - 1) = px(x0) + (4 * beats - 1) * STEP_H, one bit of beats a cycle
  always_ff @(posedge clk) begin
    case (gen_state_q)
      GEN_SETUP: begin
        gen_src_last_q <= 8'(gen_x1 - gen_x0 - 11'd1);
        gen_bits_q     <= 8'(gen_x1 - gen_x0);
        gen_stride_q   <= {3'd0, cfg.step_h, 9'd0} - ((gen_stripe == 3'd0) ? {6'd0, cfg.step_h, 6'd0} : 30'd0);
        gen_addend_q   <= {7'd0, cfg.step_h, 2'd0};
        gen_acc_q      <= gen_px_q - 31'(cfg.step_h);
      end
      GEN_MULTIPLY: begin
        if (gen_bits_q[0]) begin
          gen_acc_q <= gen_acc_q + 31'(gen_addend_q);
        end
        gen_addend_q <= gen_addend_q << 1;
        gen_bits_q   <= gen_bits_q >> 1;
      end
      GEN_EDGES: begin
        gen_c0_q     <= gen_c0;
        gen_c1_q     <= (gen_c1_full < cfg.rec_width[12:2]) ? gen_c1_full : cfg.rec_width[12:2];
        gen_first_q  <= gen_skip;
        gen_offset_q <= gen_skip ? gen_offset_full - 3'sd2 : gen_offset_full;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (gen_state_q == GEN_STORE) begin
      ring_src_last_q[gen_stripe[1:0]] <= gen_src_last_q;
      ring_rec_last_q[gen_stripe[1:0]] <= cfg.bypass ? gen_src_last_q : 8'(gen_c1_q - gen_c0_q - 11'd1);
      ring_first_q[gen_stripe[1:0]]    <= gen_first_q;
      ring_offset_q[gen_stripe[1:0]]   <= gen_offset_q;
      ring_frac_q[gen_stripe[1:0]]     <= gen_px_q[15:0];
    end
  end

  assign geo_valid    = gen_count_q > {1'b0, geo_stripe};
  assign geo_src_last = ring_src_last_q[geo_stripe[1:0]];
  assign geo_rec_last = ring_rec_last_q[geo_stripe[1:0]];
  assign geo_first    = ring_first_q[geo_stripe[1:0]];
  assign geo_offset   = ring_offset_q[geo_stripe[1:0]];
  assign geo_frac     = ring_frac_q[geo_stripe[1:0]];

  // --------------------------------------------------------------------------
  // Source stream
  // --------------------------------------------------------------------------
  logic [3:0]  src_stripe_q;
  logic [11:0] src_line_q;
  logic [7:0]  src_beat_q;
  logic        src_started_q;

  logic        src_geo_ok;
  logic [7:0]  src_beat_last;
  logic [7:0]  src_after;
  logic        src_done;
  logic        src_eol;
  logic        src_final;
  logic        src_own;
  logic        src_take;

  assign src_geo_ok    = gen_count_q > src_stripe_q;
  assign src_beat_last = ring_src_last_q[src_stripe_q[1:0]];
  assign src_after     = src_beat_last - src_beat_q;
  assign src_done      = src_stripe_q == stripes;
  assign src_eol       = src_beat_q == src_beat_last;
  assign src_final     = (src_stripe_q[2:0] == last_stripe) & (src_line_q == src_line_last);
  assign src_own       = (state_q == ST_BUSY) & ~src_done & src_geo_ok & src_valid
                       & (src_started_q | src_user);
  assign src_bad       = src_own & ((src_user & src_started_q) | (src_last != src_eol));
  assign src_take      = src_own & ~src_bad & src_space;
  assign src_drop      = src_valid & ~src_user
                       & ((state_q == ST_IDLE) | (state_q == ST_ARMED)
                        | ((state_q == ST_BUSY) & ~src_started_q));
  assign src_pop       = src_take | src_drop | src_bad;
  assign src_push      = src_take;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      src_stripe_q  <= 4'd0;
      src_line_q    <= 12'd0;
      src_beat_q    <= 8'd0;
      src_started_q <= 1'b0;
    end else if (src_take) begin
      src_started_q <= 1'b1;
      if (!src_eol) begin
        src_beat_q <= src_beat_q + 8'd1;
      end else begin
        src_beat_q <= 8'd0;
        if (src_line_q == src_line_last) begin
          src_line_q   <= 12'd0;
          src_stripe_q <= src_stripe_q + 4'd1;
        end else begin
          src_line_q <= src_line_q + 12'd1;
        end
      end
    end
  end

  // On the last line the skid buffer takes no beat past the last one of the
  // frame. Before it, limit 3 stands for more beats, so with lines of one beat
  // the next frame's start beat can enter behind the last beat.
  assign src_limit = (src_final & (src_after < 8'd2)) ? src_after[1:0] + 2'd1 : 2'd3;
  assign src_hold  = state_next == ST_IDLE;
  assign src_stall = ~out_space_ok | (state_next == ST_ABORT) | ((state_q == ST_BUSY) & src_done);

  // After an abort or a disarm the buffer drops what it holds of the frame.
  // A stream that has sent its last beat holds only the next frame's beats.
  // So does a stream whose last beat was popped as faulty in the abort cycle:
  // a faulty beat does not move the counters, so one_left still stands, and
  // evt_src_err marks that pop.
  assign src_purge    = frame_ended_q & ~src_done & ~(evt_src_err & src_one_left);
  assign src_one_left = src_final & src_eol;

  // --------------------------------------------------------------------------
  // Reconstructed stream and line window writes
  // --------------------------------------------------------------------------
  logic [11:0] rec_row_q;
  logic [7:0]  rec_beat_q;
  logic        rec_started_q;

  logic        rec_geo_ok;
  logic [7:0]  rec_beat_last;
  logic [7:0]  rec_after;
  logic        rec_eol;
  logic        rec_final;
  logic        rec_own;
  logic        rec_take;
  logic        rec_accept;

  // Kept as a net of its own, so that synthesis does not fold the late take
  // enable into the carry chain of the increment.
  (* keep *) logic [11:0] rec_row_next;

  logic [3:0]  rd_stripe_q;
  logic [8:0]  rd_entry_q;
  logic        line_ok_q;
  logic [11:0] line_top_q;
  logic        line_release_q;
  logic        line_last_q;
  logic [7:0]  rd_word;

  logic        wr_fresh_q;
  logic        row_up_to_top_q;
  logic        row_next_q;
  logic        row_low_q;
  logic        wr_skip;
  logic        wr_behind;
  logic        wr_same;
  logic        wr_ahead;
  logic        wr_allowed;

  assign rec_geo_ok    = gen_count_q > rec_stripe_q;
  assign rec_beat_last = ring_rec_last_q[rec_stripe_q[1:0]];
  assign rec_after     = rec_beat_last - rec_beat_q;
  assign rec_done      = rec_stripe_q == stripes;
  assign rec_eol       = rec_beat_q == rec_beat_last;
  assign rec_final     = (rec_stripe_q[2:0] == last_stripe) & (rec_row_q == rec_row_last);
  assign rec_own       = (state_q == ST_BUSY) & ~rec_done & rec_geo_ok & rec_valid
                       & (rec_started_q | rec_user);
  assign rec_bad       = rec_own & ((rec_user & rec_started_q) | (rec_last != rec_eol));
  assign rec_take      = rec_own & ~rec_bad & rec_accept;
  assign rec_row_next  = rec_row_q + 12'd1;
  assign rec_drop      = rec_valid & ~rec_user
                       & ((state_q == ST_IDLE) | (state_q == ST_ARMED)
                        | ((state_q == ST_BUSY) & ~rec_started_q));
  assign rec_pop       = rec_take | rec_drop | rec_bad;
  assign rec_push      = rec_take & cfg.bypass;

  // A row goes into slot row mod 4. Rows up to the reader's top row are
  // always free to write, because the reader waits for them. A row above it
  // overwrites a row that the reader may still need, so it trails the reader
  // and is written only at words the reader has passed, which also keeps the
  // write off the word being read. The row compares are registered. They are
  // stale for one cycle after a new row or a new reader line, and the writer
  // waits in that cycle.
  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      wr_fresh_q <= 1'b0;
    end else begin
      wr_fresh_q <= ~(rec_take & rec_eol);
    end
  end

  always_ff @(posedge clk) begin
    row_up_to_top_q <= rec_row_q <= line_top_q;
    row_next_q      <= {1'b0, rec_row_q} == {1'b0, line_top_q} + 13'd1;
    row_low_q       <= rec_row_q < 12'd4;
  end

  assign wr_skip    = rd_stripe_q > rec_stripe_q;
  assign wr_behind  = rec_beat_q < rd_word;
  assign wr_same    = rd_stripe_q == rec_stripe_q;
  assign wr_ahead   = rd_stripe_q + 4'd1 == rec_stripe_q;
  assign wr_allowed = line_ok_q & wr_fresh_q
                    & ((wr_same & (row_up_to_top_q
                                 | (wr_behind & (row_low_q | line_last_q | (row_next_q & line_release_q)))))
                     | (wr_ahead & row_low_q & line_last_q & wr_behind));
  assign rec_accept = cfg.bypass ? rec_space : wr_skip | wr_allowed;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      rec_stripe_q  <= 4'd0;
      rec_row_q     <= 12'd0;
      rec_beat_q    <= 8'd0;
      rec_started_q <= 1'b0;
    end else if (rec_take) begin
      rec_started_q <= 1'b1;
      if (!rec_eol) begin
        rec_beat_q <= rec_beat_q + 8'd1;
      end else begin
        rec_beat_q <= 8'd0;
        if (rec_row_q == rec_row_last) begin
          rec_row_q    <= 12'd0;
          rec_stripe_q <= rec_stripe_q + 4'd1;
        end else begin
          rec_row_q <= rec_row_next;
        end
      end
    end
  end

  assign wr_en     = rec_take & ~cfg.bypass & ~wr_skip;
  assign wr_addr   = rec_beat_q[6:0];
  assign wr_slot   = rec_row_q[1:0];
  assign rec_limit = (rec_final & (rec_after < 8'd2)) ? rec_after[1:0] + 2'd1 : 2'd3;
  assign rec_hold  = state_next == ST_IDLE;
  assign rec_stall = ~out_space_ok | (state_next == ST_ABORT) | ((state_q == ST_BUSY) & rec_done);

  // As for the source stream, a faulty last beat leaves only the next
  // frame's beats in the buffer.
  assign rec_purge    = frame_ended_q & ~rec_done & ~(evt_rec_err & rec_one_left);
  assign rec_one_left = rec_final & rec_eol;

  // --------------------------------------------------------------------------
  // Line window reads
  // --------------------------------------------------------------------------
  // STEP_V is at most 65536, so iy rises by at most one a line. The reader
  // keeps only the fraction of py, and on each rise it moves the top row and
  // shifts the tap slots, which reproduces the row clamps of the filter.
  logic [11:0]  rd_line_q;
  logic [15:0]  rd_frac_q;
  logic [CBW:0] rd_ptr_q;
  logic [7:0]   line_rows_q;

  logic         rd_geo_ok;
  logic         rd_active;
  logic [8:0]   rd_last;
  logic         rd_line_end;
  logic [CBW:0] rd_fill;
  logic         rd_rows_ready;
  logic         rd_issue;
  logic         line_load;
  logic [16:0]  rd_frac_sum;
  logic [11:0]  top_rise;
  logic [11:0]  start_top;
  logic [7:0]   start_rows;
  logic [1:0]   row_one;
  logic [1:0]   row_two;

  assign rd_geo_ok   = gen_count_q > rd_stripe_q;
  assign rd_active   = (state_q == ST_BUSY) & ~cfg.bypass & (rd_stripe_q != stripes);
  assign rd_last     = ({1'b0, ring_rec_last_q[rd_stripe_q[1:0]]} << ENTRY_SHIFT) | 9'((1 << ENTRY_SHIFT) - 1);
  assign rd_word     = 8'(rd_entry_q >> ENTRY_SHIFT);
  assign rd_line_end = rd_entry_q == rd_last;
  assign rd_fill     = rd_ptr_q - col_base;
  assign rd_frac_sum = {1'b0, rd_frac_q} + 17'(cfg.step_v);
  assign top_rise    = (line_top_q == window_row_last) ? line_top_q : line_top_q + 12'd1;

  // Rows of line 0: iy(0) is -1 below unit step and 0 at unit step. They come
  // from the settings, because the registered constants reload at the same
  // flush that starts the reader.
  assign row_one    = (cfg.rec_height < 13'd2) ? 2'd0 : 2'd1;
  assign row_two    = (cfg.rec_height < 13'd3) ? row_one : 2'd2;
  assign start_top  = offset_v[16] ? {10'd0, row_one} : {10'd0, row_two};
  assign start_rows = offset_v[16] ? {row_one, 6'd0} : {row_two, row_one, 4'd0};

  // Writes and reads both reach the macros a cycle after their decision, so
  // a word written by a beat taken in one cycle can be read from the next.
  assign rd_rows_ready = (rec_stripe_q > rd_stripe_q)
                       | ((rec_stripe_q == rd_stripe_q)
                        & ((rec_row_q > line_top_q)
                         | ((rec_row_q == line_top_q) & (rec_beat_q > rd_word))));
  assign rd_issue      = rd_active & line_ok_q & (~rd_fill[CBW] | col_freed) & rd_rows_ready;
  assign line_load     = rd_active & ~line_ok_q & rd_geo_ok;

  always_ff @(posedge clk) begin
    if (rst | flush_q) begin
      rd_stripe_q <= 4'd0;
      rd_line_q   <= 12'd0;
      rd_entry_q  <= 9'd0;
      rd_ptr_q    <= '0;
      rd_frac_q   <= offset_v[15:0];
      line_top_q  <= start_top;
      line_rows_q <= start_rows;
      line_ok_q   <= 1'b0;
    end else if (line_load) begin
      rd_entry_q <= {8'd0, ring_first_q[rd_stripe_q[1:0]]};
      line_ok_q  <= 1'b1;
    end else if (rd_issue) begin
      rd_ptr_q <= rd_ptr_q + 1'b1;
      if (!rd_line_end) begin
        rd_entry_q <= rd_entry_q + 9'd1;
      end else begin
        line_ok_q <= 1'b0;
        if (line_last_q) begin
          rd_line_q   <= 12'd0;
          rd_stripe_q <= rd_stripe_q + 4'd1;
          rd_frac_q   <= offset_v[15:0];
          line_top_q  <= start_top;
          line_rows_q <= start_rows;
        end else begin
          rd_line_q <= rd_line_q + 12'd1;
          rd_frac_q <= rd_frac_sum[15:0];
          if (line_release_q) begin
            line_top_q  <= top_rise;
            line_rows_q <= {top_rise[1:0], line_rows_q[7:2]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_release_q <= rd_frac_sum[16];
      line_last_q    <= rd_line_q == src_line_last;
    end
  end

  assign rd_en    = rd_issue;
  assign rd_addr  = rd_word[6:0];
  assign rd_bank  = rd_entry_q[0];
  assign rd_rows  = line_rows_q;
  assign rd_phase = rd_frac_q[15:12];

endmodule
