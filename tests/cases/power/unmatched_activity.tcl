set "::so::activity(u_missing.A)" {1e+06 0.5}
