// Register file fault injection

package fakeregfile_fault_pkg;

  // Number the model instances as they start
  int macro_count = 0;

  // Stuck bit of one instance, none while stuck_macro is negative
  int   stuck_macro = -1;
  int   stuck_word  = 0;
  int   stuck_bit   = 0;
  logic stuck_value = 1'b0;

  function automatic int register_macro();
    macro_count++;
    return macro_count - 1;
  endfunction

endpackage
