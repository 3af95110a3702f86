// Window and duplicate test of each header, and the in-order commit queue.
// Two cycles after the header read the sequence is compared with the stream
// state, the bitmap word and every queued entry of the stream, the newest of
// which gives highest. Entries commit from the head once their verdict is in.
module arrival (
  input  logic        clk,
  input  logic        rst_n,

  // header from link_rx
  input  logic        header_read,
  input  logic        header_waiting,
  input  logic        header_cancelled,
  input  logic [5:0]  header_stream,
  input  logic [31:0] header_seq,
  input  logic        header_end,
  input  logic        header_good,

  // table words of the header read
  input  logic        header_capture,
  input  logic [63:0] state_data,
  input  logic [63:0] bitmap_rdata,

  // decision, held until the packet ends
  output logic        decision,
  output logic        packet_accept,
  output logic        packet_entry,

  // packet end from link_rx
  input  logic        packet_end,
  input  logic        packet_length_ok,
  output logic        queue_full,

  // verdicts from the top, one a record in record order
  input  logic        verdict_valid,
  input  logic        verdict_ok,

  input  logic        restart_write,
  input  logic [5:0]  restart_stream,

  // commit write
  output logic        commit_request,
  output logic [5:0]  commit_stream,
  output logic [31:0] commit_highest,
  output logic        commit_set_bit,
  output logic [8:0]  commit_position,
  input  logic        commit_grant,

  output logic        count_committed,
  output logic        count_duplicate,
  output logic        count_beyond,
  output logic        count_rejected,
  output logic        changed,
  output logic        busy
);

  localparam int DEPTH = 4;

  // Commit queue, entry 0 oldest
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_record;
  logic [DEPTH-1:0] entry_set_bit;
  logic [DEPTH-1:0] entry_cancelled;
  logic [5:0]       entry_stream  [DEPTH];
  logic [31:0]      entry_seq     [DEPTH];
  logic [31:0]      entry_highest [DEPTH];

  // Entry written in the cycle before
  logic        last_valid;
  logic        last_set_bit;
  logic [5:0]  last_stream;
  logic [31:0] last_seq;
  logic [31:0] last_highest;

  // Packet in progress
  logic [5:0]  current_stream;
  logic [31:0] current_seq;
  logic [31:0] current_highest;
  logic        current_cancelled;
  logic        header_open;
  logic        compare_stage;
  logic [63:0] bitmap_word;

  // Window test of the header read
  logic [31:0] head;
  logic [31:0] base;
  logic [31:0] from_highest;
  logic [31:0] highest_before;
  logic [31:0] highest_after;
  logic        old;
  logic        in_window;
  logic        duplicate;
  logic        raise;
  logic        restart_current;
  logic        restart_waiting;
  logic        early_cancelled;

  assign head      = state_data[31:0];
  assign base      = {state_data[31:6], 6'd0};
  assign old       = (current_seq - head) >= 32'h8000_0000;
  assign in_window = (current_seq - base) < 32'd512;

  always_comb begin
    duplicate      = bitmap_word[current_seq[5:0]];
    highest_before = state_data[63:32];
    if (last_valid && (last_stream == current_stream)) begin
      highest_before = last_highest;
      if (last_set_bit && (last_seq == current_seq)) begin
        duplicate = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && !entry_cancelled[i] && (entry_stream[i] == current_stream)) begin
        highest_before = entry_highest[i];
        if (entry_seq[i] == current_seq) begin
          duplicate = 1'b1;
        end
      end
    end
  end

  assign from_highest  = current_seq - highest_before;
  assign raise         = !from_highest[31] && (from_highest != 32'd0);
  assign highest_after = raise ? current_seq : highest_before;

  // Window result, held when word 3 comes later than the compare
  logic        window_ready;
  logic        window_old;
  logic        window_in;
  logic        window_duplicate;
  logic [31:0] window_highest;
  logic        class_old;
  logic        class_in;
  logic        class_duplicate;
  logic [31:0] class_highest;

  assign class_old       = window_ready ? window_old       : old;
  assign class_in        = window_ready ? window_in        : in_window;
  assign class_duplicate = window_ready ? window_duplicate : duplicate;
  assign class_highest   = window_ready ? window_highest   : highest_after;

  assign restart_current = restart_write && (restart_stream == current_stream);

  // Restart before the reads
  // A packet whose stream is restarted before its header read would read the
  // restarted state and could commit into the new window, so the restart is
  // remembered until the reads and cancels the packet there. link_rx marks a
  // restart that met word 0 before it was taken.
  assign restart_waiting = restart_write && header_waiting && (restart_stream == header_stream);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_cancelled <= 1'b0;
    end else if (!header_waiting) begin
      early_cancelled <= header_cancelled;
    end else if (header_read) begin
      early_cancelled <= 1'b0;
    end else if (restart_waiting) begin
      early_cancelled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_capture) begin
      bitmap_word <= bitmap_rdata;
    end
    if (header_read) begin
      current_stream <= header_stream;
      current_seq    <= header_seq;
    end
    if (compare_stage) begin
      window_old       <= old;
      window_in        <= in_window;
      window_duplicate <= duplicate;
      window_highest   <= highest_after;
    end
    if (header_end) begin
      current_highest <= class_highest;
    end
  end

  // Decision
  logic accept_now;
  logic beyond_now;

  assign accept_now = header_good && !class_old && class_in && !class_duplicate;
  assign beyond_now = header_good && !class_old && !class_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage     <= 1'b0;
      header_open       <= 1'b0;
      window_ready      <= 1'b0;
      current_cancelled <= 1'b0;
      decision          <= 1'b0;
      packet_accept     <= 1'b0;
      packet_entry      <= 1'b0;
      count_duplicate   <= 1'b0;
      count_beyond      <= 1'b0;
    end else begin
      compare_stage   <= header_capture;
      decision        <= header_end;
      count_duplicate <= header_end && header_good && (class_old || (class_in && class_duplicate));
      count_beyond    <= header_end && beyond_now;
      if (header_read) begin
        header_open       <= 1'b1;
        window_ready      <= 1'b0;
        current_cancelled <= early_cancelled;
      end else if (restart_current) begin
        current_cancelled <= 1'b1;
      end
      if (compare_stage && header_open) begin
        window_ready <= 1'b1;
      end
      if (header_end) begin
        header_open   <= 1'b0;
        window_ready  <= 1'b0;
        packet_accept <= accept_now;
        packet_entry  <= accept_now || beyond_now;
      end else if (packet_end) begin
        packet_accept <= 1'b0;
        packet_entry  <= 1'b0;
      end
    end
  end

  // Verdicts
  // At most five records can wait for a verdict: four queued and the packet
  // in progress.
  logic [7:0] verdict_bits;
  logic [3:0] verdict_count;
  logic       verdict_take;
  logic       verdict_head;

  assign verdict_head = verdict_bits[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_count <= 4'd0;
    end else begin
      verdict_count <= verdict_count + {3'd0, verdict_valid} - {3'd0, verdict_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (verdict_valid && (4'(i) == verdict_count - {3'd0, verdict_take})) begin
        verdict_bits[i] <= verdict_ok;
      end else if (verdict_take) begin
        verdict_bits[i] <= (i < 7) ? verdict_bits[(i + 1) % 8] : 1'b0;
      end
    end
  end

  // Queue head
  logic head_ready;
  logic head_pop;
  logic push;
  logic set_bit;

  assign head_ready     = entry_valid[0] && (!entry_record[0] || (verdict_count != 4'd0));
  assign set_bit        = entry_set_bit[0] && (!entry_record[0] || verdict_head);
  assign commit_request = head_ready && !entry_cancelled[0];
  assign commit_stream  = entry_stream[0];
  assign commit_highest = entry_highest[0];
  assign commit_set_bit = set_bit;
  assign commit_position = entry_seq[0][8:0];
  assign head_pop       = head_ready && (entry_cancelled[0] || commit_grant);
  assign verdict_take   = head_pop && entry_record[0];
  assign push           = packet_end && packet_entry;
  assign queue_full     = entry_valid[DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid      <= 1'b0;
      count_committed <= 1'b0;
      count_rejected  <= 1'b0;
      changed         <= 1'b0;
    end else begin
      last_valid      <= commit_grant;
      count_committed <= commit_grant && set_bit;
      count_rejected  <= verdict_take && !verdict_head;
      changed         <= commit_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_grant) begin
      last_set_bit <= set_bit;
      last_stream  <= entry_stream[0];
      last_seq     <= entry_seq[0];
      last_highest <= entry_highest[0];
    end
  end

  // Queue shift and push
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_slot;

  always_comb begin
    shifted_valid = head_pop ? (entry_valid >> 1) : entry_valid;
    push_slot     = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!shifted_valid[i]) begin
        push_slot = '0;
        push_slot[i] = push;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_cancelled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_slot[i]) begin
          entry_valid[i]     <= 1'b1;
          entry_cancelled[i] <= current_cancelled || restart_current;
        end else if (head_pop) begin
          entry_valid[i]     <= (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
          entry_cancelled[i] <= (i < DEPTH - 1) ?
                                (entry_cancelled[(i + 1) % DEPTH] ||
                                 (restart_write && (restart_stream == entry_stream[(i + 1) % DEPTH]))) :
                                1'b0;
        end else if (restart_write && (restart_stream == entry_stream[i])) begin
          entry_cancelled[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot[i]) begin
        entry_record[i]  <= packet_accept;
        entry_set_bit[i] <= packet_accept && packet_length_ok;
        entry_stream[i]  <= current_stream;
        entry_seq[i]     <= current_seq;
        entry_highest[i] <= current_highest;
      end else if (head_pop && (i < DEPTH - 1)) begin
        entry_record[i]  <= entry_record[(i + 1) % DEPTH];
        entry_set_bit[i] <= entry_set_bit[(i + 1) % DEPTH];
        entry_stream[i]  <= entry_stream[(i + 1) % DEPTH];
        entry_seq[i]     <= entry_seq[(i + 1) % DEPTH];
        entry_highest[i] <= entry_highest[(i + 1) % DEPTH];
      end
    end
  end

  assign busy = header_open || packet_entry || (entry_valid != '0) || (verdict_count != 4'd0);

endmodule
