# the top view's reset pin keeps only its core clock check: the register clock's recovery
# check on the bridge's synchronizers is timed against core_clk instead
/pin("core_rst_n")/,/^    }$/ s/related_pin : "reg_clk";/related_pin : "core_clk";/
