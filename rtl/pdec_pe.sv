// Min-sum processing element: f, or g with the partial-sum bit choosing b - a
// over b + a. Both g cases also leave the PE for the copy crossbar.
module pdec_pe (
  input  logic       g,
  input  logic       sum_bit,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] result,
  output logic [7:0] plus_result,
  output logic [7:0] minus_result
);

  // f
  // -a and -b are formed beside the magnitude compare, so that the result is
  // a plain select of a, -a, b or -b.
  logic [7:0] negative_a;
  logic [7:0] negative_b;
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic       a_smaller;
  logic       signs_differ;
  logic [7:0] f_result;

  assign negative_a = ~a + 8'd1;
  assign negative_b = ~b + 8'd1;
  assign magnitude_a = a[7] ? negative_a[6:0] : a[6:0];
  assign magnitude_b = b[7] ? negative_b[6:0] : b[6:0];
  assign a_smaller = magnitude_a < magnitude_b;
  assign signs_differ = a[7] ^ b[7];

  always_comb
    case ({a_smaller, signs_differ ^ a[7], signs_differ ^ b[7]})
      3'b100: f_result = a;
      3'b101: f_result = a;
      3'b110: f_result = negative_a;
      3'b111: f_result = negative_a;
      3'b000: f_result = b;
      3'b010: f_result = b;
      default: f_result = negative_b;
    endcase

  // g
  // Both sums are formed and saturated before the late partial-sum bit picks one.
  logic [8:0] plus;
  logic [8:0] minus;
  logic [7:0] plus_saturated;
  logic [7:0] minus_saturated;

  assign plus = {b[7], b} + {a[7], a};
  assign minus = {b[7], b} - {a[7], a};

  always_comb begin
    if (!plus[8] && plus[7])
      plus_saturated = 8'd127;
    else if (plus[8] && (!plus[7] || plus[6:0] == 7'd0))
      plus_saturated = 8'h81;
    else
      plus_saturated = plus[7:0];

    if (!minus[8] && minus[7])
      minus_saturated = 8'd127;
    else if (minus[8] && (!minus[7] || minus[6:0] == 7'd0))
      minus_saturated = 8'h81;
    else
      minus_saturated = minus[7:0];
  end

  assign plus_result = plus_saturated;
  assign minus_result = minus_saturated;
  assign result = !g ? f_result : sum_bit ? minus_saturated : plus_saturated;

endmodule
