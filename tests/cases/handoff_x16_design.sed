s/^current_design lpbk_top_x8$/current_design lpbk_top/
