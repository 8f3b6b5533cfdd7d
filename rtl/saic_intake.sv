// Sample intake

module saic_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [2:0]  smp_slot,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        smp_ready,
  input  logic [39:0] config_slots,
  input  logic        config_ready,
  input  logic        engine_idle,
  input  logic [1:0]  output_pending,
  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_grant,
  output logic        burst_last,
  output logic        burst_bank,
  output logic [2:0]  burst_slot,
  output logic [2:0]  burst_tsc,
  output logic [1:0]  burst_llr_shift,
  output logic        cut_seen,
  input  logic        clear_cut
);

  localparam int FIFO_DEPTH = 8;

  // sample pin registers
  logic        sample_valid;
  logic        sample_first;
  logic [2:0]  sample_slot;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        ready_at_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_slot <= 3'd0;
      ready_at_edge <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_first <= smp_first;
      sample_slot <= smp_slot;
      ready_at_edge <= smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // burst framing
  logic       accepted;
  logic       burst_start;
  logic       burst_extend;
  logic       burst_open;
  logic       burst_open_next;
  logic       at_last;
  logic       bank;
  logic [7:0] position;
  logic [7:0] position_next;

  assign accepted = sample_valid && ready_at_edge;
  assign burst_start = accepted && sample_first;
  assign burst_extend = accepted && !sample_first && burst_open;
  assign burst_last = burst_extend && at_last;
  assign burst_open_next = burst_start || (burst_open && !burst_last);

  always_comb begin
    position_next = position;
    if (burst_start) begin
      position_next = 8'd1;
    end else if (burst_extend) begin
      position_next = position + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      position <= 8'd0;
      at_last <= 1'b0;
      bank <= 1'b0;
      cut_seen <= 1'b0;
    end else begin
      burst_open <= burst_open_next;
      position <= position_next;
      at_last <= burst_open_next && (position_next == 8'd147);
      if (burst_last) begin
        bank <= ~bank;
      end
      if (burst_start && burst_open) begin
        cut_seen <= 1'b1;
      end else if (clear_cut) begin
        cut_seen <= 1'b0;
      end
    end
  end

  assign burst_bank = bank;

  // burst context, taken with the first sample
  logic [4:0] slot_config;

  assign slot_config = config_slots[5 * sample_slot +: 5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_slot <= 3'd0;
      burst_tsc <= 3'd0;
      burst_llr_shift <= 2'd0;
    end else if (burst_start) begin
      burst_slot <= sample_slot;
      burst_tsc <= slot_config[2:0];
      burst_llr_shift <= slot_config[4:3];
    end
  end

  // sample queue
  // A shift queue keeps the head in entry 0, so the memory port is driven
  // straight from its flip-flops. An entry keeps only the start flag and the
  // bank; the head address is the bank base after a start, else one more
  // than the address written before it.
  logic        push;
  logic        pop;
  logic        head_load;
  logic        head_start;
  logic        head_bank;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        entry_start [FIFO_DEPTH];
  logic        entry_bank [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0][23:0] entry_data;

  assign push = burst_start || burst_extend;
  assign pop = write_request && write_grant;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (pop) begin
        if (push && (count == 4'(k + 1))) begin
          entry_start[k] <= burst_start;
          entry_bank[k] <= bank;
          entry_data[k] <= {sample_q, sample_i};
        end else if (k < FIFO_DEPTH - 1) begin
          entry_start[k] <= entry_start[(k + 1) % FIFO_DEPTH];
          entry_bank[k] <= entry_bank[(k + 1) % FIFO_DEPTH];
          entry_data[k] <= entry_data[(k + 1) % FIFO_DEPTH];
        end
      end else if (push && (count == 4'(k))) begin
        entry_start[k] <= burst_start;
        entry_bank[k] <= bank;
        entry_data[k] <= {sample_q, sample_i};
      end
    end
  end

  // address of a new head
  always_comb begin
    head_load = 1'b0;
    head_start = burst_start;
    head_bank = bank;
    if (pop && (count > 4'd1)) begin
      head_load = 1'b1;
      head_start = entry_start[1];
      head_bank = entry_bank[1];
    end else if (push && ((count == 4'd0) || (pop && (count == 4'd1)))) begin
      head_load = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      write_request <= 1'b0;
      write_address <= 9'd0;
    end else begin
      count <= count_next;
      write_request <= (count_next != 4'd0);
      if (head_load && head_start) begin
        write_address <= head_bank ? 9'd160 : 9'd0;
      end else if (head_load) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  assign write_data = {8'd0, entry_data[0]};

  // ready for the next edge
  // Three free entries cover the sample in the pin register and the samples
  // that can be accepted at this edge and the next. The burst check looks
  // ahead for the same reason: the 148th sample can arrive at the next edge
  // if the open burst holds 147, or holds 146 and one more can be accepted
  // at this edge.
  logic queue_room;
  logic last_ahead;
  logic engine_free;

  assign queue_room = (count <= 4'(FIFO_DEPTH - 3));
  assign last_ahead = burst_open_next && ((position_next == 8'd147) || ((position_next == 8'd146) && smp_ready));
  assign engine_free = engine_idle && (output_pending < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= config_ready && queue_room && (!last_ahead || engine_free);
    end
  end

endmodule
