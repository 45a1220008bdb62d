`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 16
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam int  MAX_CYCLES = 8192;
  localparam int  SPARE = 200;
  localparam int  FIRST_BITS = 64;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   cycles;
  int   failures;

  // chain lengths from the netlist
  task automatic read_chains();
    string file;
    int    handle;
    int    index;
    int    chain_length;
    int    chain_inverted;
    int    count;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", file);
    end
    count = 0;
    while ($fscanf(handle, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "chain %0d in %s is not one of %0d", index, file, CHAINS);
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", file, count, CHAINS);
    end
  endtask

  // A bit shifted in before pulse k of the clock stands at scan_out after
  // pulse k + d - 1 of a chain of d flip-flops.
  function automatic bit delay_fits(int chain, int delay, int count);
    for (int first = 0; first < count && first + delay - 1 < cycles; first++) begin
      if (seen[chain][first + delay - 1] !== (sent[chain][first] ^ inverted[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int measured_delay(int chain);
    for (int delay = 1; delay + FIRST_BITS <= cycles; delay++) begin
      if (delay_fits(chain, delay, FIRST_BITS) && delay_fits(chain, delay, cycles)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int          longest;
    int          delay;
    logic [31:0] state [CHAINS];

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    cycles = longest + SPARE;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "a chain of %0d flip-flops is longer than the bench", longest);
    end

    // shift
    clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
      end
      #(PERIOD_NS / 2.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      clock = 1'b0;
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = measured_delay(chain);
      if (length[chain] < 0) begin
        $display("chain %0d: not traced in the netlist, pattern out after %0d pulses", chain, delay);
        failures++;
      end else if (delay < 0) begin
        $display("chain %0d: %0d flip-flops, the pattern never came out whole", chain, length[chain]);
        failures++;
      end else if (delay != length[chain]) begin
        $display("chain %0d: %0d flip-flops, pattern out after %0d pulses", chain, length[chain], delay);
        failures++;
      end else begin
        $display("chain %0d: %0d flip-flops, pattern out after %0d pulses%s", chain, length[chain], delay,
                 inverted[chain] ? ", inverted" : "");
      end
    end
    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
