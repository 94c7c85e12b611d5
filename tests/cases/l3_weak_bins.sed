s/int bin = LANES \* (70 + 5 \* index + variant % 3) + (index + variant) % LANES;/int bin = LANES * (72 + 5 * index + variant % 3) + (index + variant) % LANES;/
