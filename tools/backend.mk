# Layout tool options for the back-end stages, read by flow/backend.mk

# clock tree: laypnr's builder spends skew on timing unless -max_skew bounds it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -max_skew $(DOA_CLOCK_SKEW)
