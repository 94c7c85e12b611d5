s/take 2710/take 2711/
