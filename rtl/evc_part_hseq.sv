// Horizontal sequencer: cuts each job into runs and issues their row reads.
// A run is a strip four output columns wide and 4, 8 or 16 rows high, of one
// luma subblock or of one chroma component, and a translational job's two
// chroma quadrants of a column share one run. While the row issuer walks one
// run, a set-up pipeline works out the next run's refined positions, phases,
// first words and offsets for both lists. The last row read of a job releases
// its window buffer.
module evc_part_hseq #(
  parameter int H_COLS = 2
) (
  input  logic           clk,
  input  logic           rst_n,

  // Jobs, indexed by buffer
  input  logic [305:0]   entry [2],
  input  logic [1:0]     entry_ready,
  input  logic signed [4:0] entry_delta_x [2],
  input  logic signed [4:0] entry_delta_y [2],
  output logic           release_job,
  output logic           release_buffer,

  // Space downstream
  input  logic           rowq_space,
  input  logic           store_space,
  input  logic           runq_space,
  output logic           row_load,

  // Row read request
  output logic           hread_request,
  output logic [7:0]     hread_enable,
  output logic [7:0]     hread_address [8],
  input  logic           gnt_hread,

  // Tags of the requested row
  output logic           row_chroma,
  output logic [1:0]     row_rotate [2],
  output logic [2:0]     row_offset [2],
  output logic [2:0]     row_phase [2],
  output logic [2:0]     row_left [2],
  output logic [3:0]     row_right [2],

  // Runs for the vertical side
  output logic           run_push,
  output logic           run_luma,
  output logic [1:0]     run_height,
  output logic [2:0]     run_phase [2],
  output logic [4:0]     run_tile,
  output logic           run_wide,
  output logic           run_slot,
  output logic [1:0]     run_pred,
  output logic           run_first,
  output logic [3:0]     run_pairs,

  output logic           busy
);

  localparam int LIST_BASE = 16;
  localparam int LIST_BITS = 145;

  // ------------------------------------------------------------------
  // Job start and job-wide values

  logic       gen_active;
  logic       gen_buffer;
  logic [1:0] started;
  logic       job_start;

  assign job_start = !gen_active && entry_ready[gen_buffer] && !started[gen_buffer];

  logic [305:0] job;

  assign job = entry[gen_buffer];

  logic       job_w16;
  logic       job_h16;
  logic [1:0] job_pred;
  logic       job_refine;
  logic [2:0] sub_height_log;
  logic [1:0] strips_log;
  logic [1:0] across_log;
  logic [1:0] down_log;
  logic       chroma_merge;
  logic [3:0] job_pairs;
  logic [2:0] lw [2];
  logic [5:0] lh [2];
  logic [2:0] cw [2];
  logic signed [4:0] delta_x [2];
  logic signed [4:0] delta_y [2];

  // Chroma quadrants of a column merge into one run when every used list
  // has the lower quadrant exactly four rows below the upper one
  function automatic logic quadrants_stack(input logic [305:0] value, input logic list, input logic w16);
    logic [15:0] upper;
    logic [15:0] lower;
    logic        same;
    same = 1'b1;
    for (int qx = 0; qx < 2; qx++) begin
      upper = value[(LIST_BASE + LIST_BITS * int'(list)) + 81 + 16*qx +: 16];
      lower = value[(LIST_BASE + LIST_BITS * int'(list)) + 81 + 16*(qx + (w16 ? 2 : 1)) +: 16];
      if (qx == 0 || w16) begin
        if (lower[4:0] != upper[4:0] || lower[9:5] != upper[9:5] + 5'd4 || lower[15:10] != upper[15:10])
          same = 1'b0;
      end
    end
    return same;
  endfunction

  always_ff @(posedge clk) begin
    if (job_start) begin
      logic [2:0] size_log;
      logic [2:0] width_log;
      logic [2:0] height_log;
      size_log = 3'd2 + 3'(job[3:2]);
      width_log = job[0] ? 3'd4 : 3'd3;
      height_log = job[1] ? 3'd4 : 3'd3;
      job_w16 <= job[0];
      job_h16 <= job[1];
      job_pred <= job[5:4];
      job_refine <= job[6];
      sub_height_log <= (size_log < height_log) ? size_log : height_log;
      strips_log <= 2'((size_log < width_log) ? size_log - 3'd2 : width_log - 3'd2);
      across_log <= 2'((size_log < width_log) ? width_log - size_log : 3'd0);
      down_log <= 2'((size_log < height_log) ? height_log - size_log : 3'd0);
      chroma_merge <= job[1] && (!job[4] || quadrants_stack(job, 1'b0, job[0])) && (!job[5] || quadrants_stack(job, 1'b1, job[0]));
      job_pairs <= 4'(3 * (job[0] ? 2 : 1) * (job[1] ? 2 : 1) - 1);
      for (int list = 0; list < 2; list++) begin
        lw[list] <= job[(LIST_BASE + LIST_BITS * list) +: 3];
        lh[list] <= job[(LIST_BASE + LIST_BITS * list) + 3 +: 6];
        cw[list] <= job[(LIST_BASE + LIST_BITS * list) + 9 +: 3];
      end
      delta_x[0] <= entry_delta_x[gen_buffer];
      delta_y[0] <= entry_delta_y[gen_buffer];
      delta_x[1] <= -entry_delta_x[gen_buffer];
      delta_y[1] <= -entry_delta_y[gen_buffer];
    end
  end

  // ------------------------------------------------------------------
  // Run counters: luma subblocks and strips, then chroma component, quadrant
  // row and quadrant column

  logic       run_is_chroma;
  logic [1:0] sub_index;
  logic [1:0] strip;
  logic       component;
  logic       quad_row;
  logic       quad_column;
  logic       run_last;

  logic [1:0] sub_count_last;
  logic [1:0] strip_last;
  logic       quad_row_last;
  logic       quad_column_last;

  always_comb begin
    sub_count_last = 2'((1 << (across_log + down_log)) - 1);
    strip_last = 2'((1 << strips_log) - 1);
    quad_row_last = job_h16 && !chroma_merge;
    quad_column_last = job_w16;
    run_last = run_is_chroma && component && (quad_row == quad_row_last) && (quad_column == quad_column_last);
  end

  // ------------------------------------------------------------------
  // Run set-up: a four-stage pipeline that takes list 0 and then list 1,
  // one cycle apart, through the same arithmetic

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_RUN,
    SETUP_WAIT
  } setup_t;

  setup_t     setup_state;
  logic [2:0] setup_step;
  logic       next_take;

  // Run-wide values, taken in the first step
  logic       run_chroma;
  logic [1:0] run_strip;
  logic       run_component;
  logic [1:0] run_height_code;
  logic [4:0] run_first_tile;
  logic       run_first_of_job;
  logic       run_last_of_job;

  logic [1:0] current_quad;
  logic [1:0] sub_column;
  logic [1:0] sub_row;

  always_comb begin
    current_quad = job_w16 ? {quad_row, quad_column} : {1'b0, quad_row};
    sub_column = 2'(sub_index & 2'((1 << across_log) - 1));
    sub_row = 2'(sub_index >> across_log);
  end

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_RUN && setup_step == 3'd0) begin
      logic [3:0] tile_column;
      logic [3:0] tile_row;
      logic [3:0] quad;
      run_chroma <= run_is_chroma;
      run_strip <= strip;
      run_component <= component;
      run_first_of_job <= !run_is_chroma && sub_index == 2'd0 && strip == 2'd0;
      run_last_of_job <= run_last;
      run_height_code <= run_is_chroma ? ((job_h16 && chroma_merge) ? 2'd1 : 2'd0) : 2'(sub_height_log - 3'd2);
      if (run_is_chroma) begin
        quad = 4'(current_quad);
        run_first_tile <= 5'(6 * quad + 4 + component);
      end else begin
        tile_column = 4'(sub_column) * 4'(1 << strips_log) + 4'(strip);
        tile_row = 4'(sub_row) * 4'(1 << (sub_height_log - 3'd2));
        quad = 4'(tile_row >> 1) * (job_w16 ? 4'd2 : 4'd1) + 4'(tile_column >> 1);
        run_first_tile <= 5'(6 * quad + 2 * tile_row[0] + tile_column[0]);
      end
    end
  end

  // Select: source slot of the list and its position in quarter or eighth
  // samples, moved by the refinement
  logic       select_list;
  logic signed [9:0] select_x;
  logic signed [9:0] select_y;

  always_ff @(posedge clk) begin
    logic        list;
    logic [15:0] slot;
    list = setup_step[0];
    select_list <= list;
    if (run_is_chroma) begin
      slot = list ? job[(LIST_BASE + LIST_BITS) + 81 + 16*current_quad +: 16] : job[LIST_BASE + 81 + 16*current_quad +: 16];
      select_x <= $signed({2'b0, slot[4:0], 3'b0}) + $signed({7'b0, slot[12:10]}) + 10'(delta_x[list]);
      select_y <= $signed({2'b0, slot[9:5], 3'b0}) + $signed({7'b0, slot[15:13]}) + 10'(delta_y[list]);
    end else begin
      slot = list ? job[(LIST_BASE + LIST_BITS) + 17 + 16*sub_index +: 16] : job[LIST_BASE + 17 + 16*sub_index +: 16];
      select_x <= $signed({2'b0, slot[5:0], 2'b0}) + $signed({8'b0, slot[13:12]}) + 10'(delta_x[list]);
      select_y <= $signed({2'b0, slot[11:6], 2'b0}) + $signed({8'b0, slot[15:14]}) + 10'(delta_y[list]);
    end
  end

  // Place: whole-sample position, phase and first sample of the strip
  logic       place_list;
  logic signed [7:0] place_start;
  logic signed [7:0] place_column;
  logic signed [7:0] place_row;
  logic [2:0] place_phase_x;
  logic [2:0] place_phase_y;

  always_ff @(posedge clk) begin
    logic signed [7:0] column;
    place_list <= select_list;
    if (run_chroma) begin
      column = 8'(select_x >>> 3);
      place_row <= 8'(select_y >>> 3);
      place_phase_x <= select_x[2:0];
      place_phase_y <= select_y[2:0];
      place_start <= 8'(2 * column) + $signed({7'd0, run_component});
    end else begin
      column = 8'(select_x >>> 2) + $signed({4'd0, run_strip, 2'd0});
      place_row <= 8'(select_y >>> 2);
      place_phase_x <= {1'b0, select_x[1:0]};
      place_phase_y <= {1'b0, select_y[1:0]};
      place_start <= column;
    end
    place_column <= column;
  end

  // Word: first word of the strip in its row, sample offset, edge clamps and
  // the first row after clamping. The start can be up to four samples left of
  // the window on a refined job; its word is then the one before the row.
  logic       word_list;
  logic signed [4:0] word_start;
  logic [2:0] word_offset;
  logic [2:0] word_left;
  logic [3:0] word_right;
  logic [5:0] word_row;
  logic signed [7:0] word_unclamped;
  logic [8:0] word_base;
  logic [2:0] word_stride;
  logic [2:0] word_phase_x;
  logic [2:0] word_phase_y;

  always_ff @(posedge clk) begin
    logic [6:0] start;
    logic [6:0] whole;
    logic signed [7:0] right;
    logic signed [7:0] row;
    word_list <= place_list;
    start = 7'(place_start);
    if (place_start < 0) begin
      word_start <= -5'sd1;
      word_offset <= 3'(place_start + 8'sd6);
    end else begin
      whole = 7'((14'(start) * 14'd43) >> 8);
      word_start <= 5'(whole);
      word_offset <= 3'(start - 7'd6 * whole);
    end

    // Clamps in row-register positions; luma position i is column
    // start + i, chroma position i is component column start + i - 2
    right = (run_chroma ? 8'sd12 : 8'sd22) - place_column;
    if (!job_refine) begin
      word_left <= 3'd0;
      word_right <= 4'd15;
    end else begin
      if (run_chroma)
        word_left <= (place_column < 0) ? 3'(8'sd2 - place_column) : 3'd0;
      else
        word_left <= (place_column < 0) ? 3'(-place_column) : 3'd0;
      word_right <= (right > 8'sd15) ? 4'd15 : 4'(right);
    end

    row = place_row;
    if (job_refine && row < 0)
      row = 8'sd0;
    word_row <= 6'(row);
    word_unclamped <= place_row;
    word_base <= run_chroma ? 9'(lw[place_list]) * 9'(lh[place_list]) : 9'd0;
    word_stride <= run_chroma ? cw[place_list] : lw[place_list];
    word_phase_x <= place_phase_x;
    word_phase_y <= place_phase_y;
  end

  // First: word index of the first row, and everything the issuer keeps
  logic       next_valid;
  logic       next_chroma;
  logic       next_first;
  logic       next_last;
  // Rows of a run: 4 * height + 7 (chroma) or (4 << height) + 7 (luma), so
  // the two low bits are always 1 and only the upper three are kept
  logic [4:2] next_rows_high;
  logic [4:0] next_rows;
  assign next_rows = {next_rows_high, 2'b11};
  logic [1:0] next_height;
  logic [4:0] next_tile;
  logic [9:0] next_word [2];
  logic signed [7:0] next_row [2];
  logic [2:0] next_stride [2];
  logic [2:0] next_offset [2];
  logic [2:0] next_phase_x [2];
  logic [2:0] next_phase_y [2];
  logic [2:0] next_left [2];
  logic [3:0] next_right [2];

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_RUN && (setup_step == 3'd3 || setup_step == 3'd4)) begin
      next_word[word_list] <= 10'(word_base) + 10'(word_row) * 10'(word_stride) + 10'(word_start);
      next_row[word_list] <= word_unclamped;
      next_stride[word_list] <= word_stride;
      next_offset[word_list] <= word_offset;
      next_phase_x[word_list] <= word_phase_x;
      next_phase_y[word_list] <= word_phase_y;
      next_left[word_list] <= word_left;
      next_right[word_list] <= word_right;
    end
    if (setup_state == SETUP_RUN && setup_step == 3'd4) begin
      next_chroma <= run_chroma;
      next_first <= run_first_of_job;
      next_last <= run_last_of_job;
      next_height <= run_height_code;
      next_rows_high <= run_chroma ? 3'(int'(run_height_code) + 1) : 3'((1 << run_height_code) + 1);
      next_tile <= run_first_tile;
    end
  end

  // Set-up sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      setup_step <= '0;
      gen_active <= 1'b0;
      gen_buffer <= 1'b0;
      started <= '0;
      next_valid <= 1'b0;
      run_is_chroma <= 1'b0;
      sub_index <= '0;
      strip <= '0;
      component <= 1'b0;
      quad_row <= 1'b0;
      quad_column <= 1'b0;
    end else begin
      if (release_job)
        started[release_buffer] <= 1'b0;
      if (next_take)
        next_valid <= 1'b0;

      case (setup_state)
        SETUP_IDLE: begin
          if (job_start) begin
            gen_active <= 1'b1;
            started[gen_buffer] <= 1'b1;
            run_is_chroma <= 1'b0;
            sub_index <= '0;
            strip <= '0;
            component <= 1'b0;
            quad_row <= 1'b0;
            quad_column <= 1'b0;
            setup_step <= '0;
            setup_state <= SETUP_RUN;
          end
        end
        SETUP_RUN: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd4) begin
            next_valid <= 1'b1;
            setup_state <= SETUP_WAIT;
          end
        end
        SETUP_WAIT: begin
          if (next_take) begin
            setup_step <= '0;
            if (run_last_of_job) begin
              gen_active <= 1'b0;
              gen_buffer <= !gen_buffer;
              setup_state <= SETUP_IDLE;
            end else begin
              setup_state <= SETUP_RUN;
              if (!run_is_chroma) begin
                if (strip != strip_last) begin
                  strip <= strip + 2'd1;
                end else begin
                  strip <= '0;
                  if (sub_index != sub_count_last)
                    sub_index <= sub_index + 2'd1;
                  else
                    run_is_chroma <= 1'b1;
                end
              end else begin
                if (quad_column != quad_column_last) begin
                  quad_column <= 1'b1;
                end else begin
                  quad_column <= 1'b0;
                  if (quad_row != quad_row_last) begin
                    quad_row <= 1'b1;
                  end else begin
                    quad_row <= 1'b0;
                    component <= 1'b1;
                  end
                end
              end
            end
          end
        end
        default: setup_state <= SETUP_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Row issuer

  logic       current_valid;
  logic       current_chroma;
  logic       current_last_run;
  logic       current_refine;
  logic       current_buffer;
  logic [4:0] rows_left;
  logic [9:0] current_word [2];
  logic signed [7:0] current_row [2];
  logic [2:0] current_stride [2];
  logic [2:0] current_offset [2];
  logic [2:0] current_phase [2];
  logic [2:0] current_left [2];
  logic [3:0] current_right [2];

  logic request_valid;
  logic request_last;
  logic request_buffer;
  logic load;
  logic last_row;

  assign last_row = rows_left == 5'd1;
  assign load = (!request_valid || gnt_hread) && current_valid && rowq_space && store_space;
  assign next_take = next_valid && runq_space && (!current_valid || (load && last_row));
  assign row_load = load;

  // Refined rows stop at the window's edge rows
  function automatic logic row_steps(input logic refine, input logic chroma, input logic signed [7:0] row);
    logic signed [7:0] edge_row;
    edge_row = chroma ? 8'sd10 : 8'sd22;
    return !refine || (row >= 0 && row < edge_row);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (next_take) begin
      current_valid <= 1'b1;
    end else if (load && last_row) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      current_chroma <= next_chroma;
      current_last_run <= next_last;
      current_refine <= job_refine;
      current_buffer <= gen_buffer;
      rows_left <= next_rows;
      for (int list = 0; list < 2; list++) begin
        current_word[list] <= next_word[list];
        current_row[list] <= next_row[list];
        current_stride[list] <= next_stride[list];
        current_offset[list] <= next_offset[list];
        current_phase[list] <= next_phase_x[list];
        current_left[list] <= next_left[list];
        current_right[list] <= next_right[list];
      end
    end else if (load) begin
      rows_left <= rows_left - 5'd1;
      for (int list = 0; list < 2; list++) begin
        if (row_steps(current_refine, current_chroma, current_row[list]))
          current_word[list] <= current_word[list] + 10'(current_stride[list]);
        current_row[list] <= current_row[list] + 8'sd1;
      end
    end
  end

  // Request register: three consecutive words per list, the fourth bank idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= 1'b1;
    end else if (gnt_hread) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_last <= current_last_run && last_row;
      request_buffer <= current_buffer;
      row_chroma <= current_chroma;
      for (int list = 0; list < 2; list++) begin
        logic [6:0] line;
        logic [6:0] line_next;
        logic [1:0] first_bank;
        line = current_word[list][8:2];
        line_next = line + 7'd1;
        first_bank = current_word[list][1:0];
        for (int b = 0; b < 4; b++) begin
          hread_address[4*list + b] <= {current_buffer, (2'(b) < first_bank) ? line_next : line};
          hread_enable[4*list + b] <= 2'(b) != first_bank - 2'd1;
        end
        row_rotate[list] <= first_bank;
        row_offset[list] <= current_offset[list];
        row_phase[list] <= current_phase[list];
        row_left[list] <= current_left[list];
        row_right[list] <= current_right[list];
      end
    end
  end

  // Two columns take a row in two cycles, so their reads are granted two
  // cycles apart
  logic granted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= 1'b0;
    else
      granted <= gnt_hread;
  end

  assign hread_request = request_valid && !(H_COLS == 2 && granted);
  assign release_job = gnt_hread && request_last;
  assign release_buffer = request_buffer;

  // Run descriptor, pushed when the issuer takes the run
  assign run_push = next_take;
  assign run_luma = !next_chroma;
  assign run_height = next_height;
  assign run_phase[0] = next_phase_y[0];
  assign run_phase[1] = next_phase_y[1];
  assign run_tile = next_tile;
  assign run_wide = job_w16;
  assign run_slot = gen_buffer;
  assign run_pred = job_pred;
  assign run_first = next_first;
  assign run_pairs = job_pairs;

  assign busy = gen_active || current_valid || request_valid;

endmodule
