// Scan shift driver and checker for four chains

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              strobe,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  localparam int MARGIN = 16;
  localparam int REPORTED = 8;

  int length [CHAINS];
  int cycles;

  // Chain lengths from +scan_length0= and so on
  initial begin
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+scan_length%0d=N)", k, k);
        length[k] = 1;
      end
      cycles = (3 * length[k] + 2 * MARGIN > cycles) ? 3 * length[k] + 2 * MARGIN : cycles;
    end
  end

  // Bit shifted into chain k before rising edge i: a single one at 3k, zeros up to
  // the chain's length and a margin, then 0110 over the chain's length and a margin, then
  // zeros. The offsets tell a chain from its neighbours.
  function automatic logic pattern(int k, int i);
    int walk_end;
    int stripe_end;
    walk_end = length[k] + MARGIN;
    stripe_end = 2 * walk_end;
    if (i < walk_end)
      return i == 3 * k;
    if (i < stripe_end)
      return ((i - walk_end + k) % 4) inside {1, 2};
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int first_one [CHAINS];

  // At each strobe, a quarter period before a rising edge: the output after i rising
  // edges, then the next input bit
  initial begin
    scan_in = '0;
    done = 1'b0;
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      first_one[k] = -1;
    end
    wait (start === 1'b1);
    for (int i = 0; i <= cycles; i++) begin
      @(posedge strobe);
      for (int k = 0; k < CHAINS; k++) begin
        if (i >= length[k]) begin
          if (scan_out[k] !== pattern(k, i - length[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORTED)
              $display("SCAN FAIL chain %0d at shift %0d (%0.1f ns): scan_out %b, expected %b",
                       k, i, $realtime, scan_out[k], pattern(k, i - length[k]));
          end
        end
        if (first_one[k] < 0 && scan_out[k] === 1'b1)
          first_one[k] = i;
        scan_in[k] = pattern(k, i);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d shifts, first one out after %0d, %0d mismatches",
               k, length[k], cycles, first_one[k] < 0 ? -1 : first_one[k] - 3 * k, mismatches[k]);
      errors += mismatches[k];
    end
    done = 1'b1;
  end

endmodule
