// Link input with its skid register, header checks and payload steering. A
// held word is taken at once, unless it is a payload word that the buffer
// has no room for or a tlast that needs a commit entry while the queue is
// full. Taking word 1 starts the stream-state and bitmap reads in that cycle.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        awake,
  input  logic [31:0] link_tdata,
  input  logic        link_tvalid,
  input  logic        link_tlast,
  output logic        link_tready,

  input  logic        restart_write,
  input  logic [5:0]  restart_stream,

  // header to the arrival unit
  output logic        header_read,
  output logic [5:0]  header_stream,
  output logic        header_waiting,
  output logic        header_cancelled,
  output logic [31:0] header_seq,
  output logic        header_end,
  output logic        header_good,

  // decision of the arrival unit, held for the packet
  input  logic        packet_accept,
  input  logic        packet_entry,
  input  logic        queue_full,
  output logic        packet_end,
  output logic        packet_length_ok,

  // packet record fields
  output logic [5:0]  record_stream,
  output logic [31:0] record_offset,
  output logic [10:0] record_length,

  // payload words into the buffer
  output logic        payload_write,
  output logic [31:0] payload_data,
  output logic        payload_end,
  output logic        payload_abort,
  input  logic        payload_room,
  input  logic        end_room,

  output logic        count_header_error,
  output logic        count_length_error,
  output logic        busy
);

  // Skid register
  logic        main_valid;
  logic [31:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        take;
  logic        accept_input;
  logic        ready_q;

  assign link_tready  = ready_q & awake & enable;
  assign accept_input = link_tvalid & link_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (!main_valid || take) begin
        main_valid <= skid_valid || accept_input;
        skid_valid <= 1'b0;
        ready_q    <= enable;
      end else begin
        if (accept_input) begin
          skid_valid <= 1'b1;
        end
        ready_q <= enable && !skid_valid && !accept_input;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || take) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
      end else if (accept_input) begin
        main_data <= link_tdata;
        main_last <= link_tlast;
      end
    end
    if (accept_input && main_valid && !take) begin
      skid_data <= link_tdata;
      skid_last <= link_tlast;
    end
  end

  // Packet position
  logic       in_body;
  logic [1:0] header_index;
  logic [7:0] word_index;
  logic       over_length;

  // Restart of a held word 0
  // Word 0 of the next packet can wait in the main or skid register while a
  // tlast waits for a commit entry. A restart of its stream in that time
  // is kept with the word and cancels the packet once word 0 is taken.
  logic main_word0;
  logic input_word0;
  logic main_cancel;
  logic skid_cancel;

  assign main_word0  = !in_body && (header_index == 2'd0);
  assign input_word0 = main_valid ? main_last : main_word0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_cancel <= 1'b0;
      skid_cancel <= 1'b0;
    end else begin
      if (!main_valid || take) begin
        if (skid_valid) begin
          main_cancel <= skid_cancel || (main_last && restart_write && (restart_stream == skid_data[5:0]));
        end else begin
          main_cancel <= input_word0 && restart_write && (restart_stream == link_tdata[5:0]);
        end
        skid_cancel <= 1'b0;
      end else begin
        main_cancel <= main_cancel || (main_word0 && restart_write && (restart_stream == main_data[5:0]));
        if (accept_input) begin
          skid_cancel <= main_last && restart_write && (restart_stream == link_tdata[5:0]);
        end else begin
          skid_cancel <= skid_cancel || (skid_valid && main_last && restart_write && (restart_stream == skid_data[5:0]));
        end
      end
    end
  end

  assign header_cancelled = take && main_word0 &&
                            (main_cancel || (restart_write && (restart_stream == main_data[5:0])));

  // Header fields
  logic [5:0]  stream_field;
  logic        word0_ok;
  logic        offset_ok;
  logic [18:0] checksum_sum;
  logic [31:0] offset_field;
  logic [10:0] length_field;
  logic [7:0]  last_index;

  assign record_stream = stream_field;
  assign record_offset = offset_field;
  assign record_length = length_field;

  // Checksum of word 3
  // We add all eight halves in plain binary and test for a ones' complement
  // sum of 0xFFFF, which needs one adder on word 3: the total has 0xFFFF in
  // its low bits less its carries into bits 18:16. A checksum of 0xFFFF
  // passes that test also when 0x0000 is the right one, so it is accepted
  // only when the other seven halves are all zero.
  logic [18:0] checksum_total;
  logic        checksum_ok;
  logic        length_ok;

  assign checksum_total = checksum_sum + {3'd0, main_data[31:16]} + {3'd0, main_data[15:0]};
  assign checksum_ok    = (checksum_total[15:3] == 13'h1FFF) && (checksum_total[2:0] == ~checksum_total[18:16]) &&
                          ((main_data[15:0] != 16'hFFFF) || (checksum_total == 19'h0FFFF));
  assign length_ok      = (main_data[31:16] >= 16'd4) && (main_data[31:16] <= 16'd1024) &&
                          (main_data[17:16] == 2'b00);

  // Payload word handling
  logic       last_by_length;
  logic       forward;
  logic       end_word;
  logic       hold;

  assign last_by_length = (word_index == last_index);
  assign forward        = in_body && packet_accept && !over_length;
  assign end_word       = main_last || last_by_length;
  assign hold           = in_body && ((forward && !payload_room) ||
                                      (forward && end_word && !end_room) ||
                                      (main_last && packet_entry && queue_full));
  assign take           = main_valid && enable && !hold;

  // Header outputs
  assign header_read   = take && !in_body && (header_index == 2'd1) && !main_last;
  assign header_stream = stream_field;
  assign header_waiting = !in_body && (header_index == 2'd1);
  assign header_seq    = main_data;
  assign header_end    = take && !in_body && ((header_index == 2'd3) || main_last);
  assign header_good   = (header_index == 2'd3) && !main_last && word0_ok && offset_ok && length_ok &&
                         checksum_ok;

  // Payload outputs
  assign payload_write = take && forward;
  assign payload_data  = main_data;
  assign payload_end   = end_word;
  assign payload_abort = main_last && !last_by_length;

  assign packet_end       = take && in_body && main_last;
  assign packet_length_ok = last_by_length && !over_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_body            <= 1'b0;
      header_index       <= 2'd0;
      word_index         <= 8'd0;
      over_length        <= 1'b0;
      count_header_error <= 1'b0;
      count_length_error <= 1'b0;
    end else begin
      count_header_error <= header_end && !header_good;
      count_length_error <= packet_end && packet_accept && !packet_length_ok;
      if (take) begin
        if (!in_body) begin
          if (main_last) begin
            header_index <= 2'd0;
          end else begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              in_body     <= 1'b1;
              word_index  <= 8'd0;
              over_length <= 1'b0;
            end
          end
        end else begin
          if (main_last) begin
            in_body <= 1'b0;
          end
          word_index <= word_index + 8'd1;
          if (last_by_length) begin
            over_length <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !in_body) begin
      case (header_index)
        2'd0: begin
          stream_field <= main_data[5:0];
          // Versions 0x01 and 0x02 share one header layout, checksum and rules.
          word0_ok     <= (main_data[31:16] == 16'h5244) &&
                          ((main_data[15:8] == 8'h01) || (main_data[15:8] == 8'h02)) &&
                          (main_data[7:6] == 2'b00);
          checksum_sum <= {3'd0, main_data[31:16]} + {3'd0, main_data[15:0]};
        end
        2'd1: begin
          checksum_sum <= checksum_sum + {3'd0, main_data[31:16]} + {3'd0, main_data[15:0]};
        end
        2'd2: begin
          offset_field <= main_data;
          offset_ok    <= (main_data[1:0] == 2'b00);
          checksum_sum <= checksum_sum + {3'd0, main_data[31:16]} + {3'd0, main_data[15:0]};
        end
        default: begin
          length_field <= main_data[26:16];
          last_index   <= main_data[25:18] - 8'd1;
        end
      endcase
    end
  end

  assign busy = main_valid || skid_valid || in_body || (header_index != 2'd0);

endmodule
