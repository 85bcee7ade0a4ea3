s/^module lpm_lane (/module lpm_lane_cover_toggle (/
/^      cover_q <= route_step;$/a\
    end else begin\
      cover_q <= ~cover_q;
