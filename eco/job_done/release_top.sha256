# SHA-256 of release 1.3's final top DEF of each grade, from the release
# run R21 (commit 27c8919), written by sha256sum.
top       d2393e7f858270ff66757c35d0ace22de97b9f5bd2f316a7f4bebafadae3820b
top_1250  2c453507e725d6bf0fc1ed1abaa67a4ab2807e564dda5f990759c87eb069c6c6
