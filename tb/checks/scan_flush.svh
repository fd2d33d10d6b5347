// SCAN FLUSH
// Each chain is shifted for twice its length. From the cycle in which the
// first bit must appear, scan_out is compared with the bit shifted in exactly
// length cycles before, so a chain that is one flop short or long, broken,
// or holding an unknown value fails.
localparam realtime SCAN_PERIOD = 40ns;

int chain_length [CHAINS];
bit chain_inverted [CHAINS];

function automatic bit pattern_bit(int chain, int cycle);
  bit [31:0] hash = chain * 32'h9e3779b9 + cycle;
  hash ^= hash >> 16;
  hash *= 32'h85ebca6b;
  hash ^= hash >> 13;
  hash *= 32'hc2b2ae35;
  hash ^= hash >> 16;
  return hash[0];
endfunction

task automatic read_chains();
  string file;
  int handle;
  int index;
  int length;
  int inverted;
  int count = 0;

  if (!$value$plusargs("chains=%s", file)) $fatal(1, "no chain file given (+chains=FILE)");
  handle = $fopen(file, "r");
  if (handle == 0) $fatal(1, "cannot open %s", file);
  while ($fscanf(handle, "chain %d %d %d\n", index, length, inverted) == 3) begin
    if (index < 0 || index >= CHAINS || length < 1) $fatal(1, "bad chain entry %0d %0d in %s", index, length, file);
    chain_length[index] = length;
    chain_inverted[index] = inverted[0];
    count++;
  end
  if (!$feof(handle)) $fatal(1, "unreadable line in %s", file);
  $fclose(handle);
  if (count != CHAINS) $fatal(1, "%s lists %0d chains, the design has %0d", file, count, CHAINS);
endtask

initial begin
  automatic int longest = 0;
  int mismatches [CHAINS];
  automatic int failed = 0;

  scan_clock = 1'b0;
  scan_in = '0;
  read_chains();
  foreach (chain_length[c]) begin
    mismatches[c] = 0;
    if (chain_length[c] > longest) longest = chain_length[c];
  end

  for (int cycle = 0; cycle < 2 * longest; cycle++) begin
    foreach (chain_length[c]) scan_in[c] = pattern_bit(c, cycle);
    #(SCAN_PERIOD / 4) scan_clock = 1'b1;
    #(SCAN_PERIOD / 2) scan_clock = 1'b0;
    #(SCAN_PERIOD / 4 - 1ns);
    foreach (chain_length[c]) begin
      automatic int first = chain_length[c] - 1;
      automatic bit expected = pattern_bit(c, cycle - first) ^ chain_inverted[c];
      if (cycle >= first && cycle < first + chain_length[c] && scan_out[c] !== expected) begin
        if (mismatches[c] < 5) $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
        mismatches[c]++;
      end
    end
    #1ns;
  end

  foreach (chain_length[c]) begin
    $display("chain %0d: %0d flops, %0d mismatches", c, chain_length[c], mismatches[c]);
    if (mismatches[c] != 0) failed++;
  end
  if (failed != 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  else $display("SCAN PASS: %0d chains", CHAINS);
  $finish;
end
