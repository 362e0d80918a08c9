module rxeq_error_sign (
  input  logic [9:0]  sample,
  input  logic [10:0] first,
  input  logic        first_negative,
  input  logic [10:0] second,
  input  logic        second_negative,
  output logic        positive
);

  // sample - first*s1 - second*s2 >= 0, with each subtraction folded into an inversion and a carry
  logic [12:0] first_term;
  logic [12:0] second_term;
  logic [12:0] difference;

  assign first_term = first_negative ? {{2{first[10]}}, first} : ~{{2{first[10]}}, first};
  assign second_term = second_negative ? {{2{second[10]}}, second} : ~{{2{second[10]}}, second};
  assign difference = {{3{sample[9]}}, sample} + first_term + second_term + 13'(!first_negative) + 13'(!second_negative);

  assign positive = !difference[12];

endmodule
