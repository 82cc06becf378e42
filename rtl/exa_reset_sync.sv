module exa_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // the pin is asynchronous, but ASAP7 scan flops have no asynchronous reset,
  // so both stages sample it and the domain uses the result synchronously
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // scan capture takes the reset from its pin
  assign reset_n = scan_mode ? reset_n_pin : second_stage;

endmodule
