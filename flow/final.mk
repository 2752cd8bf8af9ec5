# Final

# The fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*
