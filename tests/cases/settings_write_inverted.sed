s/end else if (settings_write) begin/end else if (!(settings_write)) begin/
