b445f08e35e9d53d78005fbe4d89a0c33b1eba1e3657d3e9de62b785a37bb2d6  release 1.2, commit b7b8cd9 (tag v1.2), GDS of run release-1.2d
