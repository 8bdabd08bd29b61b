# Make settings of the area-reduced derivative's top

# Bump map on the base's pad rule, laid out for the derivative's outline
FEED_MAP := flow/boomslang/feed_map_compact.csv
FEED_SOURCES := signoff/boomslang_compact.feed.toml
FEED_GRID := --die 371.088 212.22 --vdd-strap 10.696 --vss-strap 5.296 --strap-pitch 10.8 \
	--strap-bottom 1.341 --strap-top 210.879 --pad 16 --min-pitch 27

# Outlines of the derivative's hand-off, width and height in um
HANDOFF_TOP_SIZE := 371.088 212.220
HANDOFF_PARTITION_SIZE := 89.856 92.340
