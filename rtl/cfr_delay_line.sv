// Delay line: the stream is written and read every cycle at a fixed pointer distance.
module cfr_delay_line (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [63:0] pair_data,
  output logic [63:0] delayed_data
);

  // A pair is written at stage 1 and read at stage 18, so the read pointer trails by 17.
  localparam logic [5:0] DISTANCE = 6'd17;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [63:0] read_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= DISTANCE;
      read_pointer  <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      read_pointer  <= read_pointer + 6'd1;
    end
  end

  cfr_delay_ram u_delay_ram (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (1'b1),
    .wen_in    (1'b1),
    .raddr_in  (read_pointer),
    .waddr_in  (write_pointer),
    .wdata_in  (pair_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // Read register, stage 19
  always_ff @(posedge clock) begin
    delayed_data <= read_data;
  end

endmodule
