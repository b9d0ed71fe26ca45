// Shared state of the scan shift bench and the macro stand-ins.
package scan_flush_pkg;

  bit scan_en;
  int enable_ports;
  int enable_checks;
  int enable_faults;

endpackage
