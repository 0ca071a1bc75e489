// Bench-wide error count, case file reader and seeded random numbers
package tb_pkg;

  localparam int MAX_ERRORS = 20;

  int errors = 0;
  bit ended = 0;
  string stage = "power-up";

  // Print the verdict once and stop. Processes still running in the same
  // time step print nothing after it.
  function automatic void verdict();
    if (ended)
      return;
    ended = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (ended)
      return;
    errors++;
    $display("ERROR: %t [%s] %s", $realtime, stage, message);
    if (errors >= MAX_ERRORS) begin
      $display("%0d errors, run stopped", errors);
      verdict();
    end
  endfunction

  function automatic void note(string message);
    if (!ended)
      $display("%t [%s] %s", $realtime, stage, message);
  endfunction

  // Count the data lines of a $readmemh file. A missing file gives -1, a line
  // that is neither a comment nor one hex word gives -2 and names the line.
  function automatic int hex_lines(string path, output string problem);
    int fd;
    int count;
    int line_number;
    string line;
    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem = {path, " is missing"};
      return -1;
    end
    count = 0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int first;
      int last;
      line_number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t"))
        first++;
      while (last >= first && (line.getc(last) == "\n" || line.getc(last) == "\r"
                               || line.getc(last) == " " || line.getc(last) == "\t"))
        last--;
      if (first > last)
        continue;
      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/")
        continue;
      for (int i = first; i <= last; i++) begin
        byte c;
        c = line.getc(i);
        if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "_")) begin
          problem = $sformatf("%s line %0d is not one hex word: %s", path, line_number, line.substr(first, last));
          $fclose(fd);
          return -2;
        end
      end
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
