// Register state of the level under test after its resets
module four_state_registers;

  `define FOUR_STATE_REGISTER(index, text, path, apb, behind_gate, control)
  `define FOUR_STATE_GATED(path)
  `include "four_state_register_list.svh"
  `undef FOUR_STATE_REGISTER
  `undef FOUR_STATE_GATED

  localparam int COUNT = `FOUR_STATE_REGISTER_COUNT;

  string name [COUNT];
  bit    gated [COUNT];
  bit    named [COUNT];
  bit    unknown [COUNT];
  bit    reached [COUNT];

  initial begin
    `define FOUR_STATE_REGISTER(index, text, path, apb, behind_gate, control) \
      name[index] = text; \
      gated[index] = behind_gate; \
      named[index] = control;
    `define FOUR_STATE_GATED(path)
    `include "four_state_register_list.svh"
    `undef FOUR_STATE_REGISTER
    `undef FOUR_STATE_GATED
    unknown = '{default: 1'b1};
  end

  // A reference run holds every input but the clocks and resets unknown and
  // never closes a clock gate, so the registers it finds known are those that
  // the resets alone set.
  function automatic bit reference();
    return $test$plusargs("register_reference");
  endfunction

  // Registers of one clock domain at the end of its reset
  task automatic sample(input bit apb);
    `define FOUR_STATE_REGISTER(index, text, path, apb_register, behind_gate, control) \
      if (apb_register == apb) unknown[index] = $isunknown(dut.path);
    `define FOUR_STATE_GATED(path)
    `include "four_state_register_list.svh"
    `undef FOUR_STATE_REGISTER
    `undef FOUR_STATE_GATED
  endtask

  // Unknown contents behind every clock gate
  // A scan shift can leave any value behind a gate whose enable it also left
  // low, and only the gate's reset term lets the reset reach such a register.
  task automatic unknown_behind_gates();
    `define FOUR_STATE_REGISTER(index, text, path, apb, behind_gate, control)
    `define FOUR_STATE_GATED(path) \
      force dut.path = 'x; \
      release dut.path;
    `include "four_state_register_list.svh"
    `undef FOUR_STATE_REGISTER
    `undef FOUR_STATE_GATED
  endtask

  // Reference file, one register a line
  task automatic write_reference(input string file);
    int handle;
    int known;
    handle = $fopen(file, "w");
    if (handle == 0) begin
      $fatal(1, "FAIL four-state: cannot write %s", file);
    end
    for (int i = 0; i < COUNT; i++) begin
      $fdisplay(handle, "%0d %s", !unknown[i], name[i]);
      known += !unknown[i];
    end
    $fclose(handle);
    $display("REFERENCE four-state: %0d known after reset with unknown inputs and open clock gates", known);
  endtask

  task automatic read_reference(input string file);
    int handle;
    int value;
    string text;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL four-state: no reference %s", file);
    end
    for (int i = 0; i < COUNT; i++) begin
      if ($fscanf(handle, "%d %s\n", value, text) != 2 || text != name[i]) begin
        $fatal(1, "FAIL four-state: reference %s does not match the register list at line %0d", file, i + 1);
      end
      reached[i] = value != 0;
    end
    $fclose(handle);
  endtask

  // Verdict
  // A register is checked when the reference found it known or its name ends
  // in a control word. A run given neither file compares no register and says
  // so in its summary.
  task automatic conclude(inout int errors, output string summary);
    string file;
    int checked;
    int checked_gated;
    int checked_named;
    int failures;

    if ($value$plusargs("register_reference=%s", file)) begin
      write_reference(file);
      $finish;
    end
    if (!$value$plusargs("register_expected=%s", file)) begin
      summary = $sformatf("%0d registers not compared", COUNT);
      return;
    end

    read_reference(file);
    for (int i = 0; i < COUNT; i++) begin
      if (reached[i] || named[i]) begin
        checked++;
        checked_gated += gated[i];
        checked_named += named[i];
        if (unknown[i]) begin
          failures++;
          $error("register %s unknown after reset%s", name[i], gated[i] ? ", behind a clock gate" : "");
        end
      end
    end
    if (checked == 0) begin
      failures++;
      $error("no register checked of %0d", COUNT);
    end
    errors += failures;
    summary = $sformatf("%0d of %0d registers checked (%0d behind clock gates, %0d named as control), %0d unknown",
      checked, COUNT, checked_gated, checked_named, failures);
  endtask

endmodule
