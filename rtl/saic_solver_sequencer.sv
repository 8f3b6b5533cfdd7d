// Solver sequencer

module saic_solver_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [2:0] slot,
  output logic       done,
  output logic       busy,
  output logic [2:0] slot_held,

  // matrix memory port
  output logic       matrix_request,
  output logic       matrix_write,
  output logic [7:0] matrix_address,

  // slot issue
  output logic       issue_valid,
  output logic       issue_first,
  output logic       issue_last,
  output logic       issue_own,
  output logic [3:0] issue_index,
  output logic [3:0] issue_dest,

  // phase of the slots in flight
  output logic       phase_scan,
  output logic       phase_select,
  output logic       phase_column,
  output logic       phase_lower,
  output logic       phase_forward,
  output logic       phase_scale,
  output logic       phase_back,

  // tap issue
  output logic       tap_issue,
  output logic [3:0] tap_offset,

  // datapath handshakes
  output logic       solve_begin,
  output logic       store_reciprocal,
  input  logic       pipeline_empty,
  input  logic       divider_busy,
  input  logic       store_lower,
  input  logic [3:0] store_row,
  input  logic [2:0] fixed_tap
);

  localparam logic [7:0] RECIPROCAL_BASE = 8'd194;
  localparam logic [3:0] LAST_ROW = 4'd11;
  localparam logic [6:0] LAST_ELEMENT = 7'd90;
  localparam logic [2:0] HOLD_CYCLES = 3'd5;
  localparam logic [2:0] SCAN_HOLD_CYCLES = 3'd3;
  localparam logic [3:0] LAST_LAG = 4'd4;
  localparam logic [6:0] XI_SCORE_ELEMENT = 7'd8;
  localparam logic [6:0] XQ_SCORE_ELEMENT = 7'd50;
  localparam logic [3:0] LAST_TAP = 4'd12;

  typedef enum logic [4:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    SELECT,
    SELECT_WAIT,
    COLUMN,
    DIVIDE_WAIT,
    STORE,
    LOWER,
    LOWER_WAIT,
    FORWARD,
    FORWARD_WAIT,
    SCALE,
    SCALE_WAIT,
    BACK,
    BACK_WAIT,
    TAP,
    TAP_WAIT
  } state_t;

  state_t     state;
  logic [6:0] element;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] term;
  logic       in_terms;
  logic       toggle;
  logic [2:0] hold;

  // look up the element address of R[p][p]
  function automatic logic [6:0] diagonal_element(input logic [3:0] p);
    case (p)
      4'd1: diagonal_element = 7'd13;
      4'd2: diagonal_element = 7'd25;
      4'd3: diagonal_element = 7'd36;
      4'd4: diagonal_element = 7'd46;
      4'd5: diagonal_element = 7'd55;
      4'd6: diagonal_element = 7'd63;
      4'd7: diagonal_element = 7'd70;
      4'd8: diagonal_element = 7'd76;
      4'd9: diagonal_element = 7'd81;
      4'd10: diagonal_element = 7'd85;
      4'd11: diagonal_element = 7'd88;
      4'd12: diagonal_element = 7'd90;
      default: diagonal_element = 7'd0;
    endcase
  endfunction

  // map an unknown to its matrix index
  function automatic logic [3:0] unknown_index(input logic [3:0] p, input logic [3:0] fixed);
    unknown_index = (p < fixed) ? p : p + 4'd1;
  endfunction

  // take the element address of R[i][j] for i <= j
  function automatic logic [6:0] element_address(input logic [3:0] i, input logic [3:0] j);
    element_address = diagonal_element(i) + {3'd0, j} - {3'd0, i};
  endfunction

  // look up the workspace word of L[i][0] and U[i][0]
  function automatic logic [7:0] row_base(input logic [3:0] i);
    case (i)
      4'd2: row_base = 8'd129;
      4'd3: row_base = 8'd131;
      4'd4: row_base = 8'd134;
      4'd5: row_base = 8'd138;
      4'd6: row_base = 8'd143;
      4'd7: row_base = 8'd149;
      4'd8: row_base = 8'd156;
      4'd9: row_base = 8'd164;
      4'd10: row_base = 8'd173;
      4'd11: row_base = 8'd183;
      default: row_base = 8'd128;
    endcase
  endfunction

  // derive the addresses of the loop position
  logic       dependent;
  logic       stall;
  logic       row_end;
  logic [3:0] fixed_index;
  logic [3:0] column_index;
  logic [3:0] row_index;
  logic [3:0] right_side_low;
  logic [3:0] right_side_high;
  logic [3:0] start_low;
  logic [3:0] start_high;
  logic [7:0] start_address;
  logic [7:0] term_address;
  logic [7:0] back_term_address;
  logic [3:0] first_lag;
  logic [7:0] score_address;

  assign fixed_index = {1'b1, fixed_tap};
  assign column_index = unknown_index(column, fixed_index);
  assign row_index = unknown_index(row, fixed_index);
  assign right_side_low = (row_index < fixed_index) ? row_index : fixed_index;
  assign right_side_high = (row_index < fixed_index) ? fixed_index : row_index;

  // share one element address between A in the columns and b in the forward substitution
  assign start_low = (state == FORWARD) ? right_side_low : column_index;
  assign start_high = (state == FORWARD) ? right_side_high : row_index;
  assign start_address = {1'b0, element_address(start_low, start_high)};
  assign term_address = row_base(row) + {4'd0, term};
  assign back_term_address = row_base(term) + {4'd0, row};

  // read R[0][8+l] and R[4][8+l] for the lags l of one score, from m-2 to m
  assign first_lag = (row < 4'd2) ? 4'd0 : row - 4'd2;
  assign score_address = {1'b0, (toggle ? XQ_SCORE_ELEMENT : XI_SCORE_ELEMENT) + {3'd0, term}};

  // hold the last term of a row until the previous row has reached the file
  // That term reads the result of the row before, which is still in the pipeline.
  assign dependent = in_terms && (((state == FORWARD) && (term + 4'd1 == row)) || ((state == BACK) && (term == row + 4'd1)));
  assign stall = dependent && (hold != 3'd0);

  always_comb begin
    row_end = 1'b0;
    case (state)
      COLUMN: row_end = in_terms ? (term + 4'd1 == column) : (column == 4'd0);
      FORWARD: row_end = in_terms ? (term + 4'd1 == row) : (row == 4'd0);
      BACK: row_end = in_terms ? (term == row + 4'd1) : (row == LAST_ROW);
      default: row_end = 1'b0;
    endcase
  end

  assign solve_begin = (state == SCAN) && (element == 7'd0);
  assign store_reciprocal = (state == STORE);

  // run the loops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      busy <= 1'b0;
      slot_held <= 3'd0;
      matrix_request <= 1'b0;
      matrix_write <= 1'b0;
      matrix_address <= 8'd0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_own <= 1'b0;
      issue_index <= 4'd0;
      issue_dest <= 4'd0;
      phase_scan <= 1'b0;
      phase_select <= 1'b0;
      phase_column <= 1'b0;
      phase_lower <= 1'b0;
      phase_forward <= 1'b0;
      phase_scale <= 1'b0;
      phase_back <= 1'b0;
      tap_issue <= 1'b0;
      tap_offset <= 4'd0;
      element <= 7'd0;
      column <= 4'd0;
      row <= 4'd0;
      term <= 4'd0;
      in_terms <= 1'b0;
      toggle <= 1'b0;
      hold <= 3'd0;
    end else begin
      done <= 1'b0;
      matrix_request <= 1'b0;
      matrix_write <= 1'b0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_own <= 1'b0;
      tap_issue <= 1'b0;

      // count down the dependency hold
      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end

      // store a finished L word
      if (store_lower) begin
        matrix_request <= 1'b1;
        matrix_write <= 1'b1;
        matrix_address <= row_base(store_row) + {4'd0, column};
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            busy <= 1'b1;
            slot_held <= slot;
            element <= 7'd0;
            phase_scan <= 1'b1;
          end
        end

        // read every element for the block exponent
        SCAN: begin
          matrix_request <= 1'b1;
          matrix_address <= {1'b0, element};
          issue_valid <= 1'b1;
          element <= element + 7'd1;
          if (element == LAST_ELEMENT) begin
            state <= SCAN_WAIT;
            hold <= SCAN_HOLD_CYCLES;
          end
        end

        // start the scores three cycles after the last element read
        // That read takes its magnitude in the scan phase three cycles after its issue, and the
        // first score read meets the settled exponent. The element reads still in the pipeline
        // carry no last flag, so they finish nothing.
        SCAN_WAIT: begin
          if (hold == 3'd0) begin
            state <= SELECT;
            phase_scan <= 1'b0;
            phase_select <= 1'b1;
            row <= 4'd0;
            term <= 4'd0;
            toggle <= 1'b0;
          end
        end

        // issue the score of tap m, lags m-2 to m, one element a cycle
        // The own flag marks lag m, which weighs 3 against 2 for the lags before it.
        SELECT: begin
          matrix_request <= 1'b1;
          matrix_address <= score_address;
          issue_valid <= 1'b1;
          issue_first <= (term == first_lag) && !toggle;
          issue_last <= (term == row) && toggle;
          issue_own <= (term == row);
          issue_index <= term;
          issue_dest <= row;
          toggle <= ~toggle;
          if (toggle) begin
            if (term == row) begin
              row <= row + 4'd1;
              term <= (row < 4'd1) ? 4'd0 : row - 4'd1;
              if (row == LAST_LAG) begin
                state <= SELECT_WAIT;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        // wait for the constrained tap
        SELECT_WAIT: begin
          if (pipeline_empty) begin
            state <= COLUMN;
            phase_select <= 1'b0;
            phase_column <= 1'b1;
            column <= 4'd0;
            row <= 4'd0;
            in_terms <= 1'b0;
          end
        end

        // issue the U sums of one column
        COLUMN: begin
          matrix_request <= 1'b1;
          issue_valid <= 1'b1;
          issue_first <= ~in_terms;
          issue_last <= row_end;
          issue_own <= (row == column);
          issue_index <= term;
          issue_dest <= row;
          matrix_address <= in_terms ? term_address : start_address;
          term <= in_terms ? term + 4'd1 : 4'd0;
          in_terms <= ~row_end;
          if (row_end) begin
            row <= row + 4'd1;
            if (row == LAST_ROW) begin
              state <= DIVIDE_WAIT;
            end
          end
        end

        DIVIDE_WAIT: begin
          if (pipeline_empty && !divider_busy) begin
            state <= STORE;
            phase_column <= 1'b0;
            phase_lower <= 1'b1;
          end
        end

        // store r and kd of the column
        STORE: begin
          matrix_request <= 1'b1;
          matrix_write <= 1'b1;
          matrix_address <= RECIPROCAL_BASE + {4'd0, column};
          state <= LOWER;
          row <= column + 4'd1;
          toggle <= 1'b0;
        end

        // issue the L products on every other cycle
        // The L word also takes U from the file in its writeback stage, so the file's
        // read port alternates between operand fetch and writeback.
        LOWER: begin
          if (row > LAST_ROW) begin
            state <= LOWER_WAIT;
          end else begin
            toggle <= ~toggle;
            if (!toggle) begin
              issue_valid <= 1'b1;
              issue_first <= 1'b1;
              issue_last <= 1'b1;
              issue_index <= row;
              issue_dest <= row;
              row <= row + 4'd1;
            end
          end
        end

        LOWER_WAIT: begin
          if (pipeline_empty) begin
            phase_lower <= 1'b0;
            row <= 4'd0;
            in_terms <= 1'b0;
            if (column == LAST_ROW) begin
              state <= FORWARD;
              phase_forward <= 1'b1;
            end else begin
              state <= COLUMN;
              phase_column <= 1'b1;
              column <= column + 4'd1;
              row <= column + 4'd1;
            end
          end
        end

        // issue the forward substitution
        FORWARD: begin
          if (!stall) begin
            matrix_request <= 1'b1;
            issue_valid <= 1'b1;
            issue_first <= ~in_terms;
            issue_last <= row_end;
            issue_index <= term;
            issue_dest <= row;
            matrix_address <= in_terms ? term_address : start_address;
            term <= in_terms ? term + 4'd1 : 4'd0;
            in_terms <= ~row_end;
            if (row_end) begin
              hold <= HOLD_CYCLES;
              row <= row + 4'd1;
              if (row == LAST_ROW) begin
                state <= FORWARD_WAIT;
              end
            end
          end
        end

        FORWARD_WAIT: begin
          if (pipeline_empty) begin
            state <= SCALE;
            phase_forward <= 1'b0;
            phase_scale <= 1'b1;
            row <= 4'd0;
          end
        end

        // issue the diagonal scaling
        SCALE: begin
          matrix_request <= 1'b1;
          matrix_address <= RECIPROCAL_BASE + {4'd0, row};
          issue_valid <= 1'b1;
          issue_first <= 1'b1;
          issue_last <= 1'b1;
          issue_index <= row;
          issue_dest <= row;
          row <= row + 4'd1;
          if (row == LAST_ROW) begin
            state <= SCALE_WAIT;
          end
        end

        SCALE_WAIT: begin
          if (pipeline_empty) begin
            state <= BACK;
            phase_scale <= 1'b0;
            phase_back <= 1'b1;
            row <= LAST_ROW;
            in_terms <= 1'b0;
          end
        end

        // issue the back substitution, terms from row 11 down
        BACK: begin
          if (!stall) begin
            matrix_request <= in_terms;
            issue_valid <= 1'b1;
            issue_first <= ~in_terms;
            issue_last <= row_end;
            issue_index <= in_terms ? term : row;
            issue_dest <= row;
            matrix_address <= back_term_address;
            term <= in_terms ? term - 4'd1 : LAST_ROW;
            in_terms <= ~row_end;
            if (row_end) begin
              hold <= HOLD_CYCLES;
              row <= row - 4'd1;
              if (row == 4'd0) begin
                state <= BACK_WAIT;
              end
            end
          end
        end

        BACK_WAIT: begin
          if (pipeline_empty) begin
            state <= TAP;
            phase_back <= 1'b0;
            row <= 4'd0;
          end
        end

        // issue the tap offsets, one a cycle
        TAP: begin
          tap_issue <= 1'b1;
          tap_offset <= row;
          row <= row + 4'd1;
          if (row == LAST_TAP) begin
            state <= TAP_WAIT;
          end
        end

        // raise done with the last tap write
        // The datapath reports empty while its last tap write is on the port, so done and busy
        // change at the edge that writes it. That edge still clocks the datapath and clears tap_request.
        TAP_WAIT: begin
          if (pipeline_empty) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
