// Scan capture on the chip: load the four chains, one capture pulse, unload

`timescale 1ns/1ps

module scan_capture_chip_tb;

  localparam int CHAINS = 4;

  logic       sys_clk;
  logic       sys_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire  [3:0] lnk_d;
  wire        lnk_valid;
  wire        lnk_fclk;
  wire        spi_miso;
  wire        spi_irq;
  wire        sys_frame_done;
  wire        sys_error;

  // The functional clock pins stay low: in test mode every domain runs on sys_clk.
  // The other inputs are held at fixed levels, so every capture sees the same pins.
  wic_chip dut (
    .pix_clk        (1'b0),
    .pix_d          (6'b101001),
    .pix_lval       (1'b1),
    .pix_fval       (1'b0),
    .lnk_clk        (1'b0),
    .lnk_ready      (1'b1),
    .lnk_d          (lnk_d),
    .lnk_valid      (lnk_valid),
    .lnk_fclk       (lnk_fclk),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b0),
    .spi_mosi       (1'b1),
    .spi_miso       (spi_miso),
    .spi_irq        (spi_irq),
    .sys_clk        (sys_clk),
    .sys_rst_n      (sys_rst_n),
    .sys_frame_done (sys_frame_done),
    .sys_error      (sys_error),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Tester clock, 25 MHz unless +period_ns says otherwise. The scan pins and scan_en
  // change, and scan_out is sampled, at the strobe a quarter period before each rising edge.
  realtime period;
  logic    strobe;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 40.0;
    sys_clk = 1'b0;
    strobe = 1'b0;
    forever begin
      #(period / 4) strobe = 1'b1;
      #(period / 4);
      sys_clk = 1'b1;
      strobe = 1'b0;
      #(period / 2) sys_clk = 1'b0;
    end
  end

  // Chain lengths in shift cycles, the patterns' numbers and the seed
  int length [CHAINS];
  int shifts;
  int patterns;
  int number [$];
  int seed;

  // Load bits from a xorshift generator for each pattern number and chain, so that every
  // simulator draws the same and a pattern can be run alone
  int unsigned state [CHAINS];
  int density;

  // A third of the patterns hold one bit in four, and a third three in four, so that wide
  // enables and counts at their ends come up more often
  task automatic start_pattern(int pattern);
    density = pattern % 3;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (seed + 1) ^ 32'h85ebca6b * (pattern + 1) ^ 32'hc2b2ae35 * (k + 1);
      if (state[k] == 0)
        state[k] = 1;
      repeat (8) void'(next_bit(k));
    end
  endtask

  function automatic logic next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][31];
  endfunction

  // Load bits set by +capture_forceI=CHAIN:BIT:VALUE,... for the pattern run at place I, with
  // BIT counted as in the load line
  bit forced [int];

  task automatic read_forced(int place);
    string text;
    int field [3];
    int count;
    forced.delete();
    if (!$value$plusargs($sformatf("capture_force%0d=%%s", place), text))
      return;
    field = '{0, 0, 0};
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = i < text.len() ? text[i] : ",";
      if (character >= "0" && character <= "9") begin
        field[count] = field[count] * 10 + (character - "0");
      end else if (character == ":" && count < 2) begin
        count++;
      end else if (character == "," && count == 2) begin
        forced[field[0] * 100000 + field[1]] = field[2] != 0;
        field = '{0, 0, 0};
        count = 0;
      end else begin
        $fatal(1, "CAPTURE FAIL: cannot read +capture_force%0d=%s", place, text);
      end
    end
  endtask

  // One line per pattern and chain, first bit in or out first
  string loaded [CHAINS];
  string unloaded [CHAINS];

  function automatic string bit_text(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  // Shift cycles: before each rising edge, sample scan_out, then drive the next load bit.
  // The first samples after a capture are the captured values.
  task automatic shift(input int pattern, input bit load);
    for (int i = 0; i < shifts; i++) begin
      @(posedge strobe);
      for (int k = 0; k < CHAINS; k++) begin
        logic value;
        if (pattern > 0 && i < length[k])
          unloaded[k] = {unloaded[k], bit_text(scan_out[k])};
        // Bits beyond a shorter chain's length are pushed through it first
        value = 1'b0;
        if (load)
          case (density)
            1: value = next_bit(k) & next_bit(k);
            2: value = next_bit(k) | next_bit(k);
            default: value = next_bit(k);
          endcase
        if (load && i >= shifts - length[k]) begin
          if (forced.exists(k * 100000 + i - (shifts - length[k])))
            value = forced[k * 100000 + i - (shifts - length[k])];
          loaded[k] = {loaded[k], bit_text(value)};
        end
        scan_in[k] = value;
      end
    end
  endtask

  initial begin
    bit failed;
    failed = 1'b0;
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("CAPTURE FAIL: no length for chain %0d (+scan_length%0d=N)", k, k);
        failed = 1'b1;
        length[k] = 1;
      end
      shifts = length[k] > shifts ? length[k] : shifts;
    end
    if (!$value$plusargs("capture_patterns=%d", patterns))
      patterns = 4;
    if (!$value$plusargs("capture_seed=%d", seed))
      seed = 1;
    // Pattern i is number i unless +capture_patternI= names another
    for (int i = 0; i < patterns; i++) begin
      int chosen;
      if (!$value$plusargs($sformatf("capture_pattern%0d=%%d", i), chosen))
        chosen = i;
      number.push_back(chosen);
    end

    // Shift mode and a reset of four cycles
    // The reset is released 5 ns after a rising edge, as the tester changes its inputs
    // (interface document, "Test timing"). Released at a falling edge, it would meet the
    // pixel port's falling-edge flops inside their recovery window.
    // test_mode is set at time zero, the reset, scan_en and the scan inputs 5 ns later,
    // as the tester changes its inputs. Asserted at time zero, the reset would clear the
    // flops ahead of the pixel port's falling-edge flops in their chain together with
    // the edge that test_mode's clock mux makes at their inverted clock as it leaves the
    // unknown state, and break their setup check before any clock has run.
    test_mode = 1'b1;
    #5ns;
    sys_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (4) @(posedge sys_clk);
    #(period / 8) sys_rst_n = 1'b1;
    repeat (2) @(negedge sys_clk);

    // Each pattern: unload the last capture while loading, then one capture pulse with
    // scan_en low. A last shift without load unloads the last capture.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int k = 0; k < CHAINS; k++) begin
        loaded[k] = "";
        unloaded[k] = "";
      end
      if (pattern < patterns) begin
        start_pattern(number[pattern]);
        read_forced(pattern);
      end
      shift(pattern, pattern < patterns);
      for (int k = 0; k < CHAINS; k++) begin
        if (pattern > 0)
          $display("CAPTURE unload %0d %0d %s", number[pattern - 1], k, unloaded[k]);
        if (pattern < patterns)
          $display("CAPTURE load %0d %0d %s", number[pattern], k, loaded[k]);
      end
      if (pattern < patterns) begin
        // scan_en rises 5 ns after the capture edge, as the tester changes its inputs,
        // since the scan outputs show a chain's bit only while scan_en is high
        @(posedge strobe);
        scan_en = 1'b0;
        @(posedge sys_clk);
        #(period / 8) scan_en = 1'b1;
      end
    end

    if (failed)
      $fatal(1, "CAPTURE FAIL: bad settings");
    $display("CAPTURE DONE %0d patterns", patterns);
    $finish;
  end

endmodule
