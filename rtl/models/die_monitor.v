// Die thermal sensor and process monitor

module die_monitor;
endmodule
