# laypnr's finish_route mends the markers that detailed_route leaves and
# returns the count that remains.
set markers [finish_route]
puts "route: $markers markers left"
