// SRAM fault injection for the testbench

package epc_sram_fault_pkg;

    // Every model instance adds its own path here at time zero
    string instance_paths[$];

    // Stuck-at fault, set by the bench; fault_word < 0 sticks the bit in every word
    bit    fault_enable   = 1'b0;
    string fault_instance = "";
    int    fault_bit      = 0;
    int    fault_word     = -1;
    bit    fault_value    = 1'b0;

    function automatic void register_instance(input string path);
        instance_paths.push_back(path);
    endfunction

    function automatic void clear_fault();
        fault_enable   = 1'b0;
        fault_instance = "";
        fault_word     = -1;
    endfunction

endpackage
