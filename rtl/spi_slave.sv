// SPI mode 0 slave that turns frames into register requests for the core.
module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        arst_n,
  input  logic        test_mode,
  output logic        wr_req,
  output logic        rd_req,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        rd_ack
);

  localparam logic [7:0] COMMAND_WRITE = 8'h00;
  localparam logic [7:0] COMMAND_READ  = 8'h80;
  localparam logic [5:0] LAST_COUNT    = 6'd56;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        command_read;
  logic        command_write;
  logic        ack_synced;
  logic        read_data_phase;

  // The clock stops between frames, so chip select high clears the frame
  // state asynchronously. Scan shift holds that clear off.
  assign frame_rst_n = arst_n & (test_mode | ~cs_n);

  // FRAME STATE
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count     <= '0;
      shift         <= '0;
      command_read  <= 1'b0;
      command_write <= 1'b0;
      rd_req        <= 1'b0;
      wr_req        <= 1'b0;
    end else begin
      if (bit_count != LAST_COUNT) begin
        bit_count <= bit_count + 1'b1;
      end

      if (bit_count == 6'd23 && command_read) begin
        shift <= ack_synced ? rdata : '0;
      end else begin
        shift <= {shift[30:0], mosi};
      end

      if (bit_count == 6'd7) begin
        command_read  <= ({shift[6:0], mosi} == COMMAND_READ);
        command_write <= ({shift[6:0], mosi} == COMMAND_WRITE);
      end

      if (bit_count == 6'd15 && command_read) begin
        rd_req <= 1'b1;
      end

      if (bit_count == 6'd47 && command_write) begin
        wr_req <= 1'b1;
      end
    end
  end

  // HELD REQUEST DATA
  always_ff @(posedge sclk or negedge arst_n) begin
    if (!arst_n) begin
      addr  <= '0;
      wdata <= '0;
    end else begin
      if (bit_count == 6'd15) begin
        addr <= {shift[6:0], mosi};
      end
      if (bit_count == 6'd47 && command_write) begin
        wdata <= {shift[30:0], mosi};
      end
    end
  end

  sync_2ff u_ack_sync (
    .clk   (sclk),
    .rst_n (arst_n),
    .d     (rd_ack),
    .q     (ack_synced)
  );

  // READ DATA OUT
  assign read_data_phase = command_read && (bit_count >= 6'd24) && (bit_count < LAST_COUNT);

  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_data_phase & shift[31];
    end
  end

endmodule
