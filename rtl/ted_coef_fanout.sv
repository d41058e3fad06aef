// Coefficient bus from the pins to the two halves of the south strip

module ted_coef_fanout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] coef_data,
  input  logic [5:0]  coef_group,
  input  logic        coef_valid,
  output logic [95:0] west_data,
  output logic [5:0]  west_group,
  output logic        west_valid,
  output logic [95:0] east_data,
  output logic [5:0]  east_group,
  output logic        east_valid
);

  logic [95:0] pin_data;
  logic [5:0]  pin_group;
  logic        pin_valid;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= coef_data;
    pin_group <= coef_group;
  end

  // Strip registers for partitions 0 to 2 and 3 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= pin_valid;
      east_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= pin_data;
    west_group <= pin_group;
    east_data <= pin_data;
    east_group <= pin_group;
  end

endmodule
