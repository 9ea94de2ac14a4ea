s/^    end else if (update_select) begin$/    end else if (update_valid) begin/
