// LLR output stage

module saic_llr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        burst_last,
  input  logic [2:0]  burst_slot,
  input  logic        burst_buffer,
  input  logic        burst_done,
  output logic [1:0]  output_pending,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_grant,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data,
  output logic        llr_valid,
  output logic        llr_first,
  output logic [2:0]  llr_slot,
  output logic [23:0] llr_data,
  output logic        late,
  input  logic        clear_late,
  output logic [5:0]  bursts_sent
);

  // The head timer is loaded at the edge after burst_last and reaches zero
  // 20,474 cycles later. The first read follows in the next cycle, and the
  // memory's two stages and the beat register put the first beat at edge
  // N+20480 for a last sample accepted at edge N.
  localparam logic [14:0] START_DELAY = 15'd20474;
  localparam logic [4:0]  LAST_WORD = 5'd28;

  // start-time queue, head and tail
  logic        head_valid;
  logic        head_complete;
  logic        head_buffer;
  logic [2:0]  head_slot;
  logic [14:0] head_timer;
  logic        tail_valid;
  logic        tail_complete;
  logic        tail_buffer;
  logic [2:0]  tail_slot;
  logic [14:0] tail_timer;

  logic        mark_head;
  logic        mark_tail;
  logic        due;
  logic        first_beat;

  // mark the oldest incomplete entry complete
  assign mark_head = burst_done && head_valid && !head_complete;
  assign mark_tail = burst_done && !mark_head && tail_valid && !tail_complete;

  assign due = head_valid && (head_timer == 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_complete <= 1'b0;
      head_buffer <= 1'b0;
      head_slot <= 3'd0;
      head_timer <= 15'd0;
      tail_valid <= 1'b0;
      tail_complete <= 1'b0;
      tail_buffer <= 1'b0;
      tail_slot <= 3'd0;
      tail_timer <= 15'd0;
    end else begin
      head_timer <= head_timer - 15'd1;
      tail_timer <= tail_timer - 15'd1;
      head_complete <= head_complete || mark_head;
      tail_complete <= tail_complete || mark_tail;

      // drop the head as its first beat leaves
      if (first_beat) begin
        head_valid <= tail_valid || burst_last;
        if (tail_valid) begin
          head_complete <= tail_complete || mark_tail;
          head_buffer <= tail_buffer;
          head_slot <= tail_slot;
          head_timer <= tail_timer - 15'd1;
        end else begin
          head_complete <= 1'b0;
          head_buffer <= burst_buffer;
          head_slot <= burst_slot;
          head_timer <= START_DELAY;
        end
        tail_valid <= tail_valid && burst_last;
        tail_complete <= 1'b0;
        tail_buffer <= burst_buffer;
        tail_slot <= burst_slot;
        tail_timer <= START_DELAY;
      end else if (burst_last && !head_valid) begin
        head_valid <= 1'b1;
        head_complete <= 1'b0;
        head_buffer <= burst_buffer;
        head_slot <= burst_slot;
        head_timer <= START_DELAY;
      end else if (burst_last && !tail_valid) begin
        tail_valid <= 1'b1;
        tail_complete <= 1'b0;
        tail_buffer <= burst_buffer;
        tail_slot <= burst_slot;
        tail_timer <= START_DELAY;
      end
    end
  end

  assign output_pending = {tail_valid, head_valid && !tail_valid};

  // word reads
  logic       reading;
  logic       read_buffer;
  logic [4:0] read_word;
  logic [2:0] beat_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      read_word <= 5'd0;
      beat_slot <= 3'd0;
    end else if (due) begin
      reading <= 1'b1;
      read_buffer <= head_buffer;
      read_word <= 5'd0;
      beat_slot <= head_slot;
    end else if (reading) begin
      read_word <= read_word + 5'd1;
      if (read_word == LAST_WORD) begin
        reading <= 1'b0;
      end
    end
  end

  // sticky late flag; a late head in the same cycle as a clear sets it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else if (due && !head_complete && !mark_head) begin
      late <= 1'b1;
    end else if (clear_late) begin
      late <= 1'b0;
    end
  end

  // give reads the memory port ahead of trellis writes
  assign write_grant = !reading;
  assign ram_enable = reading || write_request;
  assign ram_write = !reading && write_request;
  assign ram_address = reading ? {2'b00, read_buffer, read_word} : write_address;
  assign ram_write_data = write_data;

  // beat pipeline alongside the two-cycle read
  logic read_valid;
  logic read_first;
  logic read_last;
  logic data_valid;
  logic data_first;
  logic data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
    end else begin
      read_valid <= reading;
      read_first <= reading && (read_word == 5'd0);
      read_last <= reading && (read_word == LAST_WORD);
      data_valid <= read_valid;
      data_first <= read_first;
      data_last <= read_last;
    end
  end

  assign first_beat = data_first;

  // beat registers and burst count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_slot <= 3'd0;
      llr_data <= 24'd0;
      bursts_sent <= 6'd0;
    end else begin
      llr_valid <= data_valid;
      llr_first <= data_first;
      llr_slot <= data_valid ? beat_slot : 3'd0;
      llr_data <= data_valid ? ram_read_data[23:0] : 24'd0;
      if (data_last) begin
        bursts_sent <= bursts_sent + 6'd1;
      end
    end
  end

endmodule
