// Gap scanner: walks the 64 streams in turn and reports missing runs.
// A visit reads the stream state, then the bitmap words from head up to the
// lower of highest and base + 511. Each search cycle takes the registered
// word and finds the next gap from a start bit, with a run left open at the
// end of a word carried into the next. While no gap has been seen, head moves
// past set bits, and each word that head leaves is cleared in the cycle that
// writes head. A restart of the stream during the visit drops the rest of it.
// After a whole pass with no head write and no outside change the scanner
// rests until something changes.
module gap_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // table access
  output logic        scan_request,
  output logic [1:0]  scan_op,
  output logic [5:0]  scan_stream,
  output logic [2:0]  scan_word,
  output logic [31:0] scan_head,
  output logic        scan_clear,
  input  logic        scan_grant,
  input  logic        scan_state_ready,
  input  logic [63:0] state_data,
  input  logic        scan_word_capture,
  input  logic [63:0] bitmap_rdata,

  input  logic        restart_write,
  input  logic [5:0]  restart_stream,
  input  logic        outside_change,

  // runs and head moves to the pending ranges
  output logic        event_valid,
  input  logic        event_ready,
  output logic [5:0]  event_stream,
  output logic [31:0] event_value,
  output logic [9:0]  event_count,
  output logic        event_run,
  output logic        event_head,

  output logic        quiet
);

  localparam logic [1:0] SCAN_READ_STATE = 2'd0;
  localparam logic [1:0] SCAN_READ_WORD  = 2'd1;
  localparam logic [1:0] SCAN_WRITE_BACK = 2'd2;

  typedef enum logic [2:0] {
    STATE_READ,
    STATE_WAIT,
    WORD_READ,
    WORD_WAIT,
    SEARCH,
    DECIDE,
    FLUSH
  } phase_t;

  phase_t phase;
  phase_t after_flush;

  // Visit
  // Positions inside a visit are offsets from base = head & ~63, 0 to 512.
  logic [5:0]  stream;
  logic [25:0] base_high;
  logic [9:0]  head_offset;
  logic [8:0]  limit_offset;
  logic [9:0]  position;
  logic        head_phase;
  logic        run_open;
  logic [9:0]  run_first;
  logic        cancelled;
  logic        visit_work;
  logic [6:0]  quiet_count;
  logic [63:0] word;

  // Pending write-back
  logic        write_pending;
  logic [31:0] write_head;
  logic        write_clear;
  logic [2:0]  write_word;

  assign quiet = quiet_count[6];

  // Table requests
  always_comb begin
    scan_request = 1'b0;
    scan_op      = SCAN_READ_STATE;
    scan_word    = base_high[2:0] + position[8:6];
    if (enable && !quiet && (phase == STATE_READ)) begin
      scan_request = 1'b1;
    end
    if (enable && !cancelled && (phase == WORD_READ)) begin
      scan_request = 1'b1;
      scan_op      = SCAN_READ_WORD;
    end
    if (enable && (phase == FLUSH) && write_pending && !cancelled) begin
      scan_request = 1'b1;
      scan_op      = SCAN_WRITE_BACK;
      scan_word    = write_word;
    end
  end

  assign scan_stream = stream;
  assign scan_head   = write_head;
  assign scan_clear  = write_clear;

  // Stream state of the visit
  logic [31:0] state_head;
  logic [31:0] state_highest;
  logic [31:0] span;
  logic        empty;

  assign state_head    = state_data[31:0];
  assign state_highest = state_data[63:32];
  assign span          = state_highest - {state_head[31:6], 6'd0};
  assign empty         = (state_highest - state_head) >= 32'h8000_0000;

  // Search of one word
  // We take the clear bits from the start bit to the end bit, find the
  // first of them and then the first set bit above it. Both are prefix ORs,
  // so the path stays logarithmic in the word width.
  logic [5:0]  start_bit;
  logic [5:0]  end_bit;
  logic        limit_word;
  logic [63:0] from_start;
  logic [63:0] to_end;
  logic [63:0] clear_bits;
  logic [63:0] clear_prefix;
  logic [63:0] set_after;
  logic [63:0] set_prefix;
  logic        found_gap;
  logic        found_end;
  logic [5:0]  gap_bit;
  logic [5:0]  end_of_gap_bit;

  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      index = index | (one_hot[i] ? 6'(i) : 6'd0);
    end
    return index;
  endfunction

  assign start_bit  = position[5:0];
  assign limit_word = (position[8:6] == limit_offset[8:6]) && !position[9];
  assign end_bit    = limit_word ? limit_offset[5:0] : 6'd63;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      from_start[i] = (6'(i) >= start_bit);
      to_end[i]     = (6'(i) <= end_bit);
    end
  end

  assign clear_bits     = ~word & from_start & to_end;
  assign clear_prefix   = prefix_or(clear_bits);
  assign set_after      = word & (clear_prefix << 1) & to_end;
  assign set_prefix     = prefix_or(set_after);
  assign found_gap      = clear_prefix[63];
  assign found_end      = set_prefix[63];
  assign gap_bit        = encode(clear_prefix & ~(clear_prefix << 1));
  assign end_of_gap_bit = encode(set_prefix & ~(set_prefix << 1));

  // Search results, registered
  logic       result_gap;
  logic       result_end;
  logic       result_limit;
  logic [5:0] result_gap_bit;
  logic [5:0] result_end_bit;
  logic [5:0] result_last_bit;

  // Decision on the search results
  logic [9:0]  word_start;
  logic [9:0]  gap_offset;
  logic [9:0]  end_offset;
  logic [9:0]  past_offset;
  logic        open_run_closed;
  logic [9:0]  run_start;

  assign word_start      = {position[9:6], 6'd0};
  assign gap_offset      = word_start + {4'd0, result_gap_bit};
  assign end_offset      = word_start + {4'd0, result_end_bit};
  assign past_offset     = word_start + {4'd0, result_last_bit} + 10'd1;
  assign open_run_closed = run_open && !(result_gap && (result_gap_bit == position[5:0]));
  assign run_start       = run_open ? run_first : gap_offset;

  function automatic logic [31:0] absolute(input logic [25:0] high, input logic [9:0] offset);
    return {high + {22'd0, offset[9:6]}, offset[5:0]};
  endfunction

  // Outcome of a search
  phase_t      decide_after;
  logic [9:0]  decide_position;
  logic        decide_run_open;
  logic [9:0]  decide_run_first;
  logic        decide_head_phase;
  logic [9:0]  decide_head_offset;
  logic        decide_write;
  logic [31:0] decide_write_head;
  logic        decide_clear;
  logic        decide_event;
  logic        decide_run;
  logic [31:0] decide_value;
  logic [9:0]  decide_count;

  always_comb begin
    decide_after       = WORD_READ;
    decide_position    = position;
    decide_run_open    = run_open;
    decide_run_first   = run_first;
    decide_head_phase  = head_phase;
    decide_head_offset = head_offset;
    decide_write       = 1'b0;
    decide_write_head  = absolute(base_high, past_offset);
    decide_clear       = 1'b0;
    decide_event       = 1'b0;
    decide_run         = 1'b0;
    decide_value       = absolute(base_high, run_start);
    decide_count       = past_offset - run_start;

    if (open_run_closed) begin
      // The open run ended at the start of this word. We report it and
      // search the same word again with no run open.
      decide_event    = 1'b1;
      decide_run      = 1'b1;
      decide_value    = absolute(base_high, run_first);
      decide_count    = position - run_first;
      decide_run_open = 1'b0;
      decide_after    = SEARCH;
    end else if (result_gap) begin
      decide_head_phase = 1'b0;
      if (head_phase && (gap_offset != head_offset)) begin
        decide_write       = 1'b1;
        decide_write_head  = absolute(base_high, gap_offset);
        decide_head_offset = gap_offset;
        decide_event       = 1'b1;
        decide_value       = absolute(base_high, gap_offset);
      end
      if (result_end) begin
        decide_event    = 1'b1;
        decide_run      = 1'b1;
        decide_count    = end_offset - run_start;
        decide_run_open = 1'b0;
        decide_position = end_offset;
        decide_after    = SEARCH;
      end else if (result_limit) begin
        decide_event    = 1'b1;
        decide_run      = 1'b1;
        decide_run_open = 1'b0;
        decide_after    = STATE_READ;
      end else begin
        decide_run_open  = 1'b1;
        decide_run_first = run_start;
        decide_position  = past_offset;
      end
    end else begin
      if (head_phase) begin
        decide_write       = 1'b1;
        decide_clear       = (result_last_bit == 6'd63);
        decide_head_offset = past_offset;
        decide_event       = 1'b1;
        decide_value       = absolute(base_high, past_offset);
      end
      decide_position = past_offset;
      if (result_limit) begin
        decide_after = STATE_READ;
      end
    end
  end

  // Sequencing
  logic flush_done;
  logic visit_start;
  logic next_stream;

  assign flush_done  = !(write_pending && !scan_grant) && !(event_valid && !event_ready);
  assign visit_start = (phase == STATE_WAIT) && scan_state_ready && !empty;

  always_comb begin
    next_stream = 1'b0;
    case (phase)
      STATE_WAIT: next_stream = scan_state_ready && empty;
      WORD_READ:  next_stream = cancelled;
      FLUSH:      next_stream = cancelled || (flush_done && (after_flush == STATE_READ));
      default:    next_stream = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= STATE_READ;
      after_flush   <= STATE_READ;
      stream        <= 6'd0;
      cancelled     <= 1'b0;
      visit_work    <= 1'b0;
      quiet_count   <= 7'd0;
      write_pending <= 1'b0;
      event_valid   <= 1'b0;
    end else begin
      if (restart_write && (restart_stream == stream)) begin
        cancelled <= 1'b1;
      end

      case (phase)
        STATE_READ: begin
          if (scan_grant) begin
            phase      <= STATE_WAIT;
            cancelled  <= 1'b0;
            visit_work <= 1'b0;
          end
        end

        STATE_WAIT: begin
          if (visit_start) begin
            phase <= WORD_READ;
          end
        end

        WORD_READ: begin
          if (scan_grant) begin
            phase <= WORD_WAIT;
          end
        end

        WORD_WAIT: begin
          if (scan_word_capture) begin
            phase <= SEARCH;
          end
        end

        SEARCH: begin
          phase <= DECIDE;
        end

        DECIDE: begin
          phase       <= FLUSH;
          after_flush <= decide_after;
          if (decide_write) begin
            write_pending <= 1'b1;
            visit_work    <= 1'b1;
          end
          if (decide_event) begin
            event_valid <= 1'b1;
          end
        end

        FLUSH: begin
          if (scan_grant) begin
            write_pending <= 1'b0;
          end
          if (event_ready) begin
            event_valid <= 1'b0;
          end
          if (cancelled) begin
            write_pending <= 1'b0;
            event_valid   <= 1'b0;
          end else if (flush_done && (after_flush != STATE_READ)) begin
            phase <= after_flush;
          end
        end

        default: begin
          phase <= STATE_READ;
        end
      endcase

      // Next stream and rest
      if (next_stream) begin
        phase  <= STATE_READ;
        stream <= stream + 6'd1;
      end
      if (outside_change || (next_stream && visit_work)) begin
        quiet_count <= 7'd0;
      end else if (next_stream && !quiet) begin
        quiet_count <= quiet_count + 7'd1;
      end
    end
  end

  // Visit registers
  always_ff @(posedge clk) begin
    if (visit_start) begin
      base_high    <= state_head[31:6];
      head_offset  <= {4'd0, state_head[5:0]};
      position     <= {4'd0, state_head[5:0]};
      limit_offset <= (span[31:9] != 23'd0) ? 9'd511 : span[8:0];
      head_phase   <= 1'b1;
      run_open     <= 1'b0;
    end
    if (phase == DECIDE) begin
      position    <= decide_position;
      run_open    <= decide_run_open;
      run_first   <= decide_run_first;
      head_phase  <= decide_head_phase;
      head_offset <= decide_head_offset;
      if (decide_write) begin
        write_head  <= decide_write_head;
        write_clear <= decide_clear;
        write_word  <= base_high[2:0] + position[8:6];
      end
      if (decide_event) begin
        event_value <= decide_value;
        event_count <= decide_count;
        event_run   <= decide_run;
        event_head  <= decide_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_word_capture) begin
      word <= bitmap_rdata;
    end
    if (phase == SEARCH) begin
      result_gap      <= found_gap;
      result_end      <= found_end;
      result_limit    <= limit_word;
      result_gap_bit  <= gap_bit;
      result_end_bit  <= end_of_gap_bit;
      result_last_bit <= end_bit;
    end
  end

  assign event_stream = stream;

endmodule
