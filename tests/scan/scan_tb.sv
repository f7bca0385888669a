// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_tb;

  // Sizes, the design under test and its flop taps, written by scan_check.py
  `include "scan_setup.svh"

  localparam real PERIOD = 10.0;
  localparam int SHOWN = 20;

  int chain_length [CHAINS];
  bit out_parity [CHAINS];
  bit [CYCLES-1:0] pattern [CHAINS];
  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  bit flop_parity [FLOPS];
  string flop_name [FLOPS];
  int longest;
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int shown;

  task automatic read_tables();
    int file;
    int port;
    int count;
    string bits;
    file = $fopen("chains.txt", "r");
    if (file == 0)
      $fatal(1, "chains.txt is missing");
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d %s\n", port, chain_length[chain], out_parity[chain], bits);
      if (count != 4 || port != chain || bits.len() != CYCLES)
        $fatal(1, "chains.txt: bad line for chain %0d", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = bits[cycle] == "1";
    end
    $fclose(file);

    file = $fopen("flops.txt", "r");
    if (file == 0)
      $fatal(1, "flops.txt is missing");
    for (int flop = 0; flop < FLOPS; flop++) begin
      count = $fscanf(file, "%d %d %d %s\n", flop_chain[flop], flop_position[flop], flop_parity[flop],
                      flop_name[flop]);
      if (count != 4)
        $fatal(1, "flops.txt: bad line for flop %0d", flop);
    end
    $fclose(file);
  endtask

  // Each chain's output must repeat its input, exactly chain_length cycles later
  task automatic check_outputs(int cycle);
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < chain_length[chain])
        continue;
      expected = pattern[chain][cycle - chain_length[chain]] ^ out_parity[chain];
      if (chain_out[chain] !== expected) begin
        out_errors[chain]++;
        if (shown < SHOWN) begin
          $display("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, chain_out[chain], expected);
          shown++;
        end
      end
    end
  endtask

  // Each flop must hold the bit shifted in as many cycles ago as its position
  task automatic check_flops(int cycle);
    bit expected;
    for (int flop = 0; flop < FLOPS; flop++) begin
      expected = pattern[flop_chain[flop]][cycle - 1 - flop_position[flop]] ^ flop_parity[flop];
      if (flop_qn[flop] !== expected) begin
        flop_errors[flop_chain[flop]]++;
        if (shown < SHOWN) begin
          $display("cycle %0d: %s (chain %0d position %0d) QN is %b, expected %b", cycle, flop_name[flop],
                   flop_chain[flop], flop_position[flop], flop_qn[flop], expected);
          shown++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    read_tables();
    longest = 0;
    foreach (chain_length[chain])
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    if (CYCLES < longest + 32)
      $fatal(1, "pattern of %0d bits is too short for a chain of %0d", CYCLES, longest);

    shift_clock = 1'b0;
    chain_in = '0;

    // The flops are checked over the last cycles only, when every chain is full
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #(PERIOD / 4);
      check_outputs(cycle);
      if (cycle >= longest)
        check_flops(cycle);
      if (cycle == CYCLES)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = pattern[chain][cycle];
      #(PERIOD / 4);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, scan_out parity %0d, %0d output and %0d flop mismatches",
               chain, chain_length[chain], out_parity[chain], out_errors[chain], flop_errors[chain]);
      if (out_errors[chain] || flop_errors[chain])
        failed++;
    end
    $display("%0d cycles, %0d flops, %0d chains failed", CYCLES, FLOPS, failed);
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
