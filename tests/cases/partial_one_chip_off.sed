s/code\[(chip + lag) % 100\]/code[(chip + lag + 1) % 100]/
