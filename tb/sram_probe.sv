// ============================================================================
// sram_probe.sv : SRAM accesses seen at the macro pins
// ============================================================================

package sram_probe;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    realtime     at;
    int          bank;
    int          sram;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  // Accesses are kept only while the bench records, since every pass
  // touches every SRAM in every cycle
  bit      recording = 0;
  access_t accesses[$];

  // Bank and SRAM of a macro from its instance path. The digits are taken
  // after "bank_" and after "g_sram", so that a netlist's flattened or
  // escaped names still match.
  function automatic int number_after(string path, string key);
    for (int i = path.len() - key.len(); i >= 0; i--)
      if (path.substr(i, i + key.len() - 1) == key)
        for (int k = i + key.len(); k < path.len(); k++)
          if (path[k] >= "0" && path[k] <= "9")
            return path[k] - "0";
    return -1;
  endfunction

  function automatic void note(int bank, int sram, bit write, logic [7:0] address, logic [31:0] data);
    access_t access;
    access.at      = $realtime;
    access.bank    = bank;
    access.sram    = sram;
    access.write   = write;
    access.address = address;
    access.data    = data;
    accesses.push_back(access);
  endfunction

endpackage
