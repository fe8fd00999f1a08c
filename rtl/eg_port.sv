// Egress port: header bytes with a regenerated HEC, and the stall reaction.
module eg_port (
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_rd_en,
  input  logic [10:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic [7:0]  eg_data,
  output logic        eg_soc,
  output logic [1:0]  eg_tag,
  output logic        eg_valid,
  input  logic        eg_stall
);

  localparam logic [7:0] HEC_COSET = 8'h55;

  // Generator x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = {next[6:0], 1'b0} ^ ((next[7] ^ data[i]) ? 8'h07 : 8'h00);
    end
    return next;
  endfunction

  logic       stall_synced;
  logic [2:0] position;          // 0 to 3 header, 4 HEC, 5 payload
  logic [7:0] crc;
  logic       word_soc;
  logic [1:0] word_tag;
  logic [7:0] word_data;
  logic       send_hec;
  logic       send_word;

  sync_2ff u_stall_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (eg_stall),
    .q     (stall_synced)
  );

  assign {word_soc, word_tag, word_data} = fifo_rd_data;

  assign send_hec   = ~stall_synced & (position == 3'd4);
  assign send_word  = ~stall_synced & (position != 3'd4) & ~fifo_rd_empty;
  assign fifo_rd_en = send_word;

  // HEADER POSITION AND HEC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd5;
      crc      <= '0;
    end else if (send_hec) begin
      position <= 3'd5;
    end else if (send_word) begin
      if (word_soc) begin
        position <= 3'd1;
        crc      <= crc8(8'h00, word_data);
      end else if (position < 3'd4) begin
        position <= position + 1'b1;
        crc      <= crc8(crc, word_data);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_data  <= '0;
      eg_soc   <= 1'b0;
      eg_tag   <= '0;
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= send_hec | send_word;
      eg_soc   <= send_word & word_soc;
      if (send_hec) begin
        eg_data <= crc ^ HEC_COSET;
      end else if (send_word) begin
        eg_data <= word_data;
        eg_tag  <= word_tag;
      end
    end
  end

endmodule
