// March C- controller that tests the nine SRAMs one at a time.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_active,
  output logic [8:0] bist_sel,
  output logic       bist_men,
  output logic       bist_we,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_expect,
  output logic       bist_clear
);

  localparam logic [3:0] LAST_MACRO   = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SETTLE,
    MARCH,
    FLUSH,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] macro;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] count;
  logic       flush_count;
  logic [1:0] cmp_pipe;
  logic [1:0] expect_pipe;
  logic       run_enable;
  logic       march_clk;

  // CLOCK GATE
  // The controller is clocked only from a start until its last compare has
  // left, so it draws no clock power in functional traffic.
  assign run_enable = start | (state != IDLE) | (cmp_pipe != 2'b00);

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic pair_element;
  logic descending;
  logic op_read;
  logic last_op_of_word;
  logic last_word;

  assign pair_element    = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign op_read         = (element != 3'd0) && !second_op;
  assign last_op_of_word = !pair_element || second_op;
  assign last_word       = (count == 9'd511);

  // SEQUENCE
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      macro       <= '0;
      element     <= '0;
      second_op   <= 1'b0;
      count       <= '0;
      flush_count <= 1'b0;
      done        <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SELECT;
            macro      <= '0;
            done       <= 1'b0;
            bist_clear <= 1'b1;
          end
        end
        SELECT: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state     <= MARCH;
          element   <= '0;
          second_op <= 1'b0;
          count     <= '0;
        end
        MARCH: begin
          if (!last_op_of_word) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 1'b1;
            if (last_word) begin
              element <= element + 1'b1;
              if (element == LAST_ELEMENT) begin
                state       <= FLUSH;
                flush_count <= 1'b0;
              end
            end
          end
        end
        FLUSH: begin
          // The last compare needs the macro selected two cycles after its read
          flush_count <= 1'b1;
          if (flush_count) begin
            if (macro == LAST_MACRO) begin
              state <= FINISH;
            end else begin
              state <= SELECT;
              macro <= macro + 1'b1;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // BROADCAST
  assign busy        = (state != IDLE);
  assign bist_active = (state != IDLE) && (state != FINISH);
  assign bist_sel    = bist_active ? (9'(1) << macro) : '0;
  assign bist_men    = (state == MARCH);
  assign bist_we     = !op_read;
  assign bist_addr   = descending ? ~count : count;
  assign bist_data   = (element == 3'd1) || (element == 3'd3);

  // The collar sees read data three cycles after the operation leaves here
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_pipe    <= '0;
      expect_pipe <= '0;
    end else begin
      cmp_pipe    <= {cmp_pipe[0], (state == MARCH) && op_read};
      expect_pipe <= {expect_pipe[0], (element == 3'd2) || (element == 3'd4)};
    end
  end

  assign bist_cmp    = cmp_pipe[1];
  assign bist_expect = expect_pipe[1];

endmodule
