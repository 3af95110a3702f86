// Gap scanner: walks the 64 streams in turn and reports missing runs up to
// the lower of highest and base + 511. Each search takes a registered word,
// finds the next gap from a start bit and carries an open run into the next
// word. Head moves past set bits, clearing each word it leaves as it writes.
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
    STATE_CHECK,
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

  // Word bases
  // The high parts of the current word's sequence numbers and of the next
  // word's are kept in registers, so that the outcome of a search needs no
  // adder. Position only ever moves on by one word.
  logic [25:0] word_high;
  logic [25:0] next_high;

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
    scan_word    = word_high[2:0];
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
  // The gap starts at the first clear bit from the start bit. It ends at the
  // first set bit that follows a clear one above the start bit, which needs
  // no knowledge of where the gap starts, so both searches run side by side.
  // A set bit just above the end bit also ends a gap there, which gives the
  // same run as a gap that reaches the end. The mask of the bits to search
  // is registered every cycle, because position moves at least a cycle
  // before a search.
  logic [5:0]  end_bit;
  logic        limit_word;
  logic        limit_here;
  logic [5:0]  end_here;
  logic [63:0] search_mask;
  logic [63:0] clear_bits;
  logic [63:0] rising_bits;
  logic        found_gap;
  logic        found_end;
  logic [5:0]  gap_bit;
  logic [5:0]  end_of_gap_bit;

  assign limit_here = (position[8:6] == limit_offset[8:6]) && !position[9];
  assign end_here   = limit_here ? limit_offset[5:0] : 6'd63;

  always_ff @(posedge clk) begin
    limit_word <= limit_here;
    end_bit    <= end_here;
    for (int i = 0; i < 64; i++) begin
      search_mask[i] <= (6'(i) >= position[5:0]) && (6'(i) <= end_here);
    end
  end

  // First set bit, by groups of eight
  function automatic logic [6:0] first_set(input logic [63:0] value);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = (value[8*g +: 8] != 8'd0);
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (value[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group_any != 8'd0, group, group_low[group]};
  endfunction

  assign clear_bits                  = ~word & search_mask;
  assign rising_bits                 = word & ~(word << 1) & (search_mask << 1);
  assign {found_gap, gap_bit}        = first_set(clear_bits);
  assign {found_end, end_of_gap_bit} = first_set(rising_bits);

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

  // Position moves to the next word when the search ran to bit 63 and did
  // not stop at the end of a gap.
  logic next_word;

  assign next_word = (result_last_bit == 6'd63) && !open_run_closed && !(result_gap && result_end);

  // Absolute sequence numbers
  logic [31:0] run_first_value;
  logic [31:0] gap_value;
  logic [31:0] past_value;

  assign gap_value  = {word_high, result_gap_bit};
  assign past_value = (result_last_bit == 6'd63) ? {next_high, 6'd0} : {word_high, result_last_bit + 6'd1};

  // Outcome of a search
  phase_t      decide_after;
  logic [9:0]  decide_position;
  logic        decide_run_open;
  logic [9:0]  decide_run_first;
  logic [31:0] decide_run_value;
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
    decide_run_value   = run_first_value;
    decide_head_phase  = head_phase;
    decide_head_offset = head_offset;
    decide_write       = 1'b0;
    decide_write_head  = past_value;
    decide_clear       = 1'b0;
    decide_event       = 1'b0;
    decide_run         = 1'b0;
    decide_value       = run_open ? run_first_value : gap_value;
    decide_count       = past_offset - run_start;

    if (open_run_closed) begin
      // The open run ended at the start of this word. We report it and
      // search the same word again with no run open.
      decide_event    = 1'b1;
      decide_run      = 1'b1;
      decide_value    = run_first_value;
      decide_count    = position - run_first;
      decide_run_open = 1'b0;
      decide_after    = SEARCH;
    end else if (result_gap) begin
      decide_head_phase = 1'b0;
      if (head_phase && (gap_offset != head_offset)) begin
        decide_write       = 1'b1;
        decide_write_head  = gap_value;
        decide_head_offset = gap_offset;
        decide_event       = 1'b1;
        decide_value       = gap_value;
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
        decide_run_value = run_open ? run_first_value : gap_value;
        decide_position  = past_offset;
      end
    end else begin
      if (head_phase) begin
        decide_write       = 1'b1;
        decide_clear       = (result_last_bit == 6'd63);
        decide_head_offset = past_offset;
        decide_event       = 1'b1;
        decide_value       = past_value;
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
  logic visit_empty;
  logic next_stream;

  assign flush_done  = !(write_pending && !scan_grant) && !(event_valid && !event_ready);
  assign visit_start = (phase == STATE_WAIT) && scan_state_ready;

  always_comb begin
    next_stream = 1'b0;
    case (phase)
      STATE_CHECK: next_stream = visit_empty;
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
            phase <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          phase <= WORD_READ;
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
      visit_empty  <= empty;
      word_high    <= state_head[31:6];
      next_high    <= state_head[31:6] + 26'd1;
      head_offset  <= {4'd0, state_head[5:0]};
      position     <= {4'd0, state_head[5:0]};
      limit_offset <= (span[31:9] != 23'd0) ? 9'd511 : span[8:0];
      head_phase   <= 1'b1;
      run_open     <= 1'b0;
    end
    if ((phase == DECIDE) && next_word) begin
      word_high <= next_high;
      next_high <= next_high + 26'd1;
    end
    if (phase == DECIDE) begin
      position    <= decide_position;
      run_open    <= decide_run_open;
      run_first       <= decide_run_first;
      run_first_value <= decide_run_value;
      head_phase  <= decide_head_phase;
      head_offset <= decide_head_offset;
      if (decide_write) begin
        write_head  <= decide_write_head;
        write_clear <= decide_clear;
        write_word  <= word_high[2:0];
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
