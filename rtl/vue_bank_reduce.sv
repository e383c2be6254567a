// Reduction of two property values, wrapping add or unsigned minimum
module vue_bank_reduce import vue_pkg::*; (
  input  logic                  op,
  input  logic [VALUE_BITS-1:0] left,
  input  logic [VALUE_BITS-1:0] right,
  output logic [VALUE_BITS-1:0] result
);

  logic [VALUE_BITS-1:0] sum;
  logic [VALUE_BITS-1:0] minimum;

  assign sum = left + right;
  assign minimum = (left < right) ? left : right;
  assign result = op ? minimum : sum;

endmodule
