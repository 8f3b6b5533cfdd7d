// Register ring and configuration crossing

module saic_ring (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        output_rst_n,
  input  logic        crossing_rst_n,
  input  logic        clk_eq,
  input  logic        eq_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,
  input  logic        frame_strobe,
  output logic [39:0] config_slots,
  output logic        config_ready,
  input  logic [7:0]  status,
  output logic [1:0]  clear_pulse
);

  // tsc 0 and llr_shift 2 in every slot
  localparam logic [39:0] DEFAULT_CONFIG = {8{5'b10000}};

  // ring pin registers, clk_ring
  logic serial_in;
  logic shift_request;
  logic update_request;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      serial_in <= 1'b0;
      shift_request <= 1'b0;
      update_request <= 1'b0;
    end else begin
      serial_in <= ring_si;
      shift_request <= ring_shift;
      update_request <= ring_update;
    end
  end

  // shift chain
  // The chain resets to the default configuration, so that a status read
  // straight after a ring reset leaves the configuration unchanged.
  logic [47:0] chain;
  logic [39:0] ring_config;
  logic [7:0]  ring_status;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain <= {8'd0, DEFAULT_CONFIG};
    end else if (update_request) begin
      chain[47:40] <= ring_status;
    end else if (shift_request) begin
      chain <= {serial_in, chain[47:1]};
    end
  end

  // ring_so pin register, a copy of chain[0]
  // It clears as soon as rst_ring_n falls, so that ring_so is low through the
  // edges before the ring reset acts. Nothing in the block reads it.
  always_ff @(posedge clk_ring or negedge output_rst_n) begin
    if (!output_rst_n) begin
      ring_so <= 1'b0;
    end else if (shift_request && !update_request) begin
      ring_so <= chain[1];
    end else begin
      ring_so <= chain[0];
    end
  end

  // configuration registers
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_config <= DEFAULT_CONFIG;
    end else if (update_request) begin
      ring_config <= chain[39:0];
    end
  end

  // frame of the last update, kept for its copy
  logic [39:0] update_frame;

  always_ff @(posedge clk_ring) begin
    if (update_request) begin
      update_frame <= chain[39:0];
    end
  end

  // configuration copy, sending side
  // The sending side and the status copy reset with the clk_eq domain, not with the
  // ring, so that an update taken before a ring reset is still copied and a status
  // read straight after one finds the status. The acknowledge synchronizer resets
  // high, so that no copy starts until the receiving side has left its reset.
  logic        config_request;
  logic        config_request_next;
  logic        config_acknowledge;
  logic        config_acknowledge_ring;
  logic        fetch_request;
  logic        fetch_ring;
  logic        update_pending;
  logic        update_pending_next;
  logic        copy_busy;
  logic        config_idle;
  logic        copy_start;
  logic [39:0] config_transfer;

  saic_sync #(
    .RESET_VALUE(1'b1)
  ) u_config_acknowledge_sync (
    .clk(clk_ring),
    .rst_n(crossing_rst_n),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_ring)
  );

  saic_sync #(
    .RESET_VALUE(1'b0)
  ) u_fetch_sync (
    .clk(clk_ring),
    .rst_n(crossing_rst_n),
    .async_in(fetch_request),
    .sync_out(fetch_ring)
  );

  assign config_idle = !config_request && !config_acknowledge_ring;
  assign copy_start = config_idle && (update_pending || fetch_ring);

  always_comb begin
    config_request_next = config_request;
    if (copy_start) begin
      config_request_next = 1'b1;
    end else if (config_acknowledge_ring) begin
      config_request_next = 1'b0;
    end
  end

  // remember an update that arrives during a copy
  always_comb begin
    update_pending_next = update_pending;
    if (update_request) begin
      update_pending_next = 1'b1;
    end else if (copy_start) begin
      update_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk_ring or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      config_request <= 1'b0;
      update_pending <= 1'b0;
      copy_busy <= 1'b1;
    end else begin
      config_request <= config_request_next;
      update_pending <= update_pending_next;
      copy_busy <= config_request_next || update_pending_next || config_acknowledge_ring;
    end
  end

  // load the transfer register as a copy starts
  // A pending update sends its own frame, since a ring reset after it has returned
  // the ring's configuration to the defaults. A fetch alone sends the configuration.
  always_ff @(posedge clk_ring) begin
    if (copy_start) begin
      config_transfer <= update_pending ? update_frame : ring_config;
    end
  end

  // status clear requests, sent with the next configuration copy
  // Only an update sampled together with a shift clears, so that the write
  // and read procedures, which never raise both, leave the status alone.
  logic       clear_update;
  logic [1:0] clear_request;
  logic [1:0] clear_pending;
  logic [1:0] clear_pending_next;
  logic [1:0] clear_transfer;

  assign clear_update = update_request && shift_request;
  assign clear_request = clear_update ? chain[41:40] : 2'b00;

  always_comb begin
    clear_pending_next = clear_pending | clear_request;
    if (copy_start) begin
      clear_pending_next = clear_request;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_pending <= 2'b00;
    end else begin
      clear_pending <= clear_pending_next;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (copy_start) begin
      clear_transfer <= clear_pending;
    end
  end

  // status copy, receiving side
  logic status_request;
  logic status_request_ring;
  logic status_acknowledge;
  logic status_capture;
  logic [7:0] status_transfer;

  saic_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_request_sync (
    .clk(clk_ring),
    .rst_n(crossing_rst_n),
    .async_in(status_request),
    .sync_out(status_request_ring)
  );

  assign status_capture = status_request_ring && !status_acknowledge;

  always_ff @(posedge clk_ring or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      status_acknowledge <= 1'b1;
      ring_status <= 8'd0;
    end else begin
      status_acknowledge <= status_request_ring;
      if (status_capture) begin
        ring_status <= status_transfer;
      end
    end
  end

  // frame strobe pin register, clk_eq
  logic strobe;

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= frame_strobe;
    end
  end

  // configuration copy, receiving side
  // Request and acknowledge reset high, so that after a reset the copy in
  // flight is withdrawn and only a fresh request is captured.
  logic        config_request_eq;
  logic        copy_busy_eq;
  logic        copy_capture;
  logic        received_pending;
  logic        config_applied;
  logic        apply;
  logic [39:0] received;
  logic [39:0] applied;

  saic_sync #(
    .RESET_VALUE(1'b1)
  ) u_config_request_sync (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .async_in(config_request),
    .sync_out(config_request_eq)
  );

  saic_sync #(
    .RESET_VALUE(1'b1)
  ) u_copy_busy_sync (
    .clk(clk_eq),
    .rst_n(eq_rst_n),
    .async_in(copy_busy),
    .sync_out(copy_busy_eq)
  );

  assign copy_capture = config_request_eq && !config_acknowledge;

  always_ff @(posedge clk_eq) begin
    if (copy_capture) begin
      received <= config_transfer;
    end
  end

  // clear pulses, one cycle per captured copy
  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      clear_pulse <= 2'b00;
    end else if (copy_capture) begin
      clear_pulse <= clear_transfer;
    end else begin
      clear_pulse <= 2'b00;
    end
  end

  // apply the first copy after a reset at once, later ones at a strobe
  assign apply = received_pending && (strobe || !config_applied);

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      config_acknowledge <= 1'b1;
      fetch_request <= 1'b1;
      received_pending <= 1'b0;
      config_applied <= 1'b0;
      config_ready <= 1'b0;
      applied <= DEFAULT_CONFIG;
    end else begin
      config_acknowledge <= config_request_eq;
      if (copy_capture) begin
        fetch_request <= 1'b0;
      end
      if (copy_capture) begin
        received_pending <= 1'b1;
      end else if (apply) begin
        received_pending <= 1'b0;
      end
      if (apply) begin
        config_applied <= 1'b1;
        applied <= received;
      end
      if (config_applied && !copy_busy_eq) begin
        config_ready <= 1'b1;
      end
    end
  end

  // let a strobe in this cycle act before a first sample
  assign config_slots = (strobe && received_pending) ? received : applied;

  // status copy, sending side
  // The sending side stays out of the clk_eq reset. A reset that dropped the
  // request could reload the transfer register while clk_ring, up to three
  // of its cycles behind, still sees the old request and captures.
  logic status_acknowledge_eq;
  logic status_idle;

  saic_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_acknowledge_sync (
    .clk(clk_eq),
    .rst_n(1'b1),
    .async_in(status_acknowledge),
    .sync_out(status_acknowledge_eq)
  );

  assign status_idle = !status_request && !status_acknowledge_eq;

  always_ff @(posedge clk_eq) begin
    if (status_idle) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_eq) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_eq) begin
    if (status_idle) begin
      status_transfer <= status;
    end
  end

endmodule
