s/^ lpbk_quad_g11 u_quad2 (/ lpbk_quad u_quad2 (/
